# Parasitic extraction by corner

# Cut resistance in ohms, as sign-off extracts
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Capacitance scale by corner
# The typical corner takes the extracted capacitance, the slow and fast
# corners take it scaled as the sign-off corners scale it.
set capacitance_scale {slow 1.12 fast 0.88}

# Extract the routed wires and read them for each corner
# SPEF holds the typical parasitics, and SPEF_CORNER.spef each scaled copy.
proc extract_corners {spef} {
  dict for {layer ohms} $::cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  if {![info exists ::process_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner_defined 1
  }
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  write_spef $spef
  dict for {corner scale} $::capacitance_scale {
    set copy [file rootname $spef]_$corner.spef
    exec sed -e "0,/^\\*C_UNIT /s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $spef > $copy
    if {[string first "*C_UNIT $scale PF" [exec head -c 2000 $copy]] < 0} {
      error "$copy does not carry the capacitance scale $scale"
    }
    read_spef -corner $corner $copy
  }
}
