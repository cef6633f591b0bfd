# Netlist of a placed database for eqcheck, run as: laypnr -exit write_netlist.tcl

read_db $env(EQUIV_DB)

# Tap cells carry no logic. They are left out here rather than dropped by the
# checker, so that the job can stop at any other cell it would drop.
set taps {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match TAPCELL* [$master getName]]} {
      lappend taps [$master getName]
    }
  }
}

write_verilog -remove_cells $taps $env(EQUIV_NETLIST)
