# Parasitics of the routed wires, for every stage that times them.
#
# OpenROAD's extractor reads the level's DEF with the platform's rules and the
# session's via resistances, as sign-off extracts, and the session reads its
# SPEF. The router's own extraction of the same layout gave the tile's nets
# 12% more capacitance than sign-off's in total and 15% at the median net,
# more of it to ground and less as coupling, and its options for the reach,
# the depth and the coupling threshold changed none of it. That spread had set
# the swap stage's setup margin and the ECO's hold margin. The OpenROAD
# session wrote sign-off's SPEF of the same layout line for line, the date
# aside (runs/power-1.rst, The flow's extraction).

set ::extract_open_script [file join [file dirname [file normalize [info script]]] extract_open.tcl]

# extract_routed BASE ?SCENE?: writes BASE.spef and BASE.log (and BASE.def
# while it runs), and reads the SPEF, for SCENE alone where one is named
proc extract_routed {base {scene ""}} {
  write_def $base.def
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      lappend cuts [$layer getName] [$layer getResistance]
    }
  }
  if {[llength $cuts] == 0} {
    error "extract_routed: no via layer has a resistance; read the libraries and the platform's RC settings first"
  }
  set platform $::env(PLATFORM_DIR)
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {[info exists ::env(MACRO_LEFS)]} {
    lappend lefs {*}$::env(MACRO_LEFS)
  }
  set script $::extract_open_script
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_DEF) $base.def
  set ::env(EXTRACT_CUTS) $cuts
  set ::env(EXTRACT_RULES) $platform/rcx_patterns.rules
  set ::env(EXTRACT_SPEF) $base.spef
  file delete -force $base.spef
  if {[catch {exec openroad -exit $script > $base.log 2>@1} message]} {
    error "extract_routed: the extraction failed ($base.log): $message"
  }
  if {![file exists $base.spef]} {
    error "extract_routed: $base.spef was not written ($base.log)"
  }
  file delete $base.def
  if {$scene eq ""} {
    read_spef $base.spef
  } else {
    read_spef -name $scene $base.spef
  }
  return $base.spef
}
