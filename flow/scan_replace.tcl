# Scan flop replacement

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left_out {}

# Swap every plain flop for the scan flop of the same drive and threshold
# SI is looped back to the flop's own output until the chains are stitched after placement.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $data
    [$flop findITerm QN] connect $output
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $output
    incr swapped
  } elseif {[string match DFFASRHQN* $master_name]} {
    # Keep the reset synchronizers' asynchronous flops out of the chains
    lappend left_out [$inst getName]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    error "scan_replace: [$inst getName] is a $master_name, which has no scan twin"
  }
}

puts "scan_replace: $swapped flops swapped for scan flops"
puts "scan_replace: [llength $left_out] asynchronous flops left out: [lsort $left_out]"
