# Scan flops in place of plain ones

# Every DFFHQN (and DFFLQN) gets its SDFH (SDFL) twin of the same drive and
# flavour. DFFASRHQN, used only by the reset synchronizers, has no scan twin
# and stays as it is. Until the chains are stitched, SI is joined to D, so
# that the flop captures D whatever scan_en is, and SE already goes to scan_en.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 100 "Scan swap: no net scan_en"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$twin eq "NULL"} {
      utl::error FLW 101 "Scan swap: no scan twin for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_flop findITerm SI] connect [dict get $nets D]
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[$inst isCore] && [[$inst getMaster] isSequential]} {
    dict incr kept $master_name
  }
}

# Only the asynchronous-reset flops may stay without scan
dict for {master_name count} $kept {
  if {![string match DFFASRHQN* $master_name] && ![string match ICG* $master_name]} {
    utl::error FLW 102 "Scan swap: $count $master_name left without a scan twin"
  }
}
puts "Scan swap: $swapped flops swapped, left as they are: $kept"

# The timer dropped the old flops from every exception that named them, so
# the constraints are read again from the source, now with the scan pins.
sta::clear_sta
read_sdc $::env(DESIGN_SDC)
