# Buffers behind the top's links to partition pins

set check port_buffers
source checks/common.tcl

# Read the top's database
set path [setting GERMANDER_PA_DB $build/germander_pa/final.odb]
record "input $path"
progress "reading $path"
set top [read_block $path]

# Find the ports wired straight to one partition pin
# Such a port meets no cell of the top, so its buffer is the partition's own port buffer.
set links {}
foreach bterm [$top getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
    continue
  }
  set iterm [lindex $iterms 0]
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend links [list [$bterm getName] [$master getName] [[$iterm getMTerm] getName] [$bterm getIoType]]
}
progress "[llength $links] ports meet a partition pin and no cell of the top"
if {[llength $links] == 0} {
  stop "no port of the top meets a partition pin straight, so there is nothing to judge"
}

# Read each partition's database
array set blocks {}
foreach link $links {
  set partition [lindex $link 1]
  if {![info exists blocks($partition)]} {
    set partition_path [setting [string toupper $partition]_DB $build/$partition/final.odb]
    record "input $partition_path"
    progress "reading $partition_path"
    set blocks($partition) [read_block $partition_path]
  }
}

# Spoil one link by turning its port buffer into an inverter
if {$fault ne "0"} {
  lassign [lindex $links 0] port partition pin direction
  set block $blocks($partition)
  set inverter [[[$block getChip] getDb] findMaster INVx2_ASAP7_75t_R]
  foreach iterm [[[$block findBTerm $pin] getNet] getITerms] {
    [$iterm getInst] swapMaster $inverter
  }
  progress "spoiling $partition/$pin: its port buffer swapped for an inverter"
}

# Check that each partition pin meets exactly one buffer
# An input pin must drive a buffer's input and nothing else, and an output pin must be driven by a
# buffer's output and load nothing else.
set judged {}
set buffered 0
foreach link $links {
  lassign $link port partition pin direction
  if {[dict exists $judged $partition/$pin]} {
    set verdict [dict get $judged $partition/$pin]
  } else {
    set block $blocks($partition)
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      set verdict "has no port $pin"
    } elseif {[$bterm getNet] eq "NULL"} {
      set verdict "leaves $pin unconnected"
    } else {
      set cells {}
      foreach iterm [[$bterm getNet] getITerms] {
        lappend cells "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
      }
      set wanted [expr {$direction eq "INPUT" ? "A" : "Y"}]
      if {[llength $cells] == 1 && [regexp "^BUF\[^/\]*/$wanted\$" [lindex $cells 0]]} {
        set verdict ok
      } else {
        set verdict "meets [llength $cells] cell pins at $pin ([join [lrange $cells 0 3] {, }])"
      }
    }
    dict set judged $partition/$pin $verdict
  }
  if {$verdict eq "ok"} {
    incr buffered
  } else {
    fail "$port: $partition $verdict"
  }
}

# Report the counts
record ""
record [format "%-34s %6d" "ports wired to a partition pin" [llength $links]]
record [format "%-34s %6d" "partition pins judged" [dict size $judged]]
record [format "%-34s %6d" "ports with a partition port buffer" $buffered]
progress "$buffered of [llength $links] ports meet one port buffer inside their partition"
finish "$buffered of [llength $links] ports wired to a partition pin meet one port buffer inside it"
