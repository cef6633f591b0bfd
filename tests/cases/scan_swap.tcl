# A placed level whose first two chains swap tails, for the self-test of scripts/scan_shift

set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $env(DEF)
set block [ord::get_db_block]

# Flop 100 of chain 0 and flop 300 of chain 1, from the listing
set chain -1
set picked {}
set channel [open $env(SCAN_LISTING)]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    set position 0
  } elseif {[regexp {^  (\S+)$} $line -> flop]} {
    incr position
    if {($chain == 0 && $position == 100) || ($chain == 1 && $position == 300)} {
      lappend picked $flop
    }
  }
}
close $channel

set pins {}
foreach flop $picked {
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $flop} {
      lappend pins [$inst findITerm SI]
    }
  }
}
if {[llength $pins] != 2} {
  error "flops to swap not found: $picked"
}

lassign $pins first second
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "scan inputs of [join $picked { and }] swapped"

write_def $env(OUT)
