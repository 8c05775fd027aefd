# Supply connections of new cells

global_connect
