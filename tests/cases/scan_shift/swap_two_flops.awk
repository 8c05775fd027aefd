# Bad input for scripts/scan_shift_sim.sh: the second and third flops of chain 9 trade places

/^chain / {
  in_chain = ($2 == 9)
  position = 0
  print
  next
}

in_chain && !/^#/ {
  position++
  if (position == 2) {
    held = $0
    next
  }
  if (position == 3) {
    print
    print held
    next
  }
}

{ print }
