foreach file [lsort [glob [file join [file dirname [info script]] .. lib *.tcl]]] {
  source $file
}

read_layouts {fakeram_256x128 fakeram7_64x256}
read_db $::env(FLOW_RESULTS)/final/ntb_port.odb

# The partition routes M1 to M6, and its supply pins are the M6 straps.
write_block_abstract $::env(FLOW_VIEW) M6 M6
