# ASAP7 settings of both levels

export PLATFORM = asap7

# LVT is the primary threshold voltage, so flops and clock buffers use it
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis at the slow corner with the final clock
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Macro views, run-time copies of the platform's
export ADDITIONAL_LEFS += $(foreach macro,$(MACROS),$(INPUTS)/macros/$(macro).lef)
export ADDITIONAL_LIBS += $(foreach macro,$(MACROS),$(INPUTS)/macros/$(macro).lib)

# Slow and fast corners. The macros' typical view is read in each under a
# library name of its own, because OpenSTA keeps only the first library of a name.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach macro,$(MACROS),$(INPUTS)/macros/$(macro)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach macro,$(MACROS),$(INPUTS)/macros/$(macro)_fast.lib)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(foreach macro,$(MACROS),$(INPUTS)/macros/$(macro)_typ.lib)

# The macros have no layout, so their cells stay empty in the GDS
export GDS_ALLOW_EMPTY = fake.*

# Lowest routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
