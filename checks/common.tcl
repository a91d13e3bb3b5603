# Check settings and reports

# Read a setting from the environment, or take its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build [setting BUILD build]
set fault [setting FAULT 0]
set started [clock seconds]
set failures {}
set summary {}

# Keep the reports in the check's own folder
set check_label $check
set report_dir [file join [setting CHECKS_OUT build/checks] $check]
file mkdir $report_dir

# Name the report, apart for a spoiled run so that it never replaces the real one
proc name_report {name} {
  if {$::fault ne "0"} {
    set name ${name}_fault
  }
  set ::report_file $::report_dir/$name.rpt
}
name_report $check

# Print a progress line
proc progress {message} {
  puts "$::check_label: $message"
  flush stdout
}

# Keep a line for the report
proc record {line} {
  lappend ::summary $line
}

# Note a miss, which fails the run at the end
proc fail {message} {
  lappend ::failures $message
  record "FAIL $message"
}

# Write the kept lines to the report
proc write_report {} {
  set stream [open $::report_file w]
  puts $stream [join $::summary "\n"]
  close $stream
}

# Give up on a run that cannot judge the design
proc stop {message} {
  record "cannot run: $message"
  write_report
  puts "$::check_label: FAIL, cannot run: $message"
  exit 2
}

# Stop on a missing input
proc require_file {path} {
  if {![file exists $path]} {
    stop "$path is missing"
  }
}

# Run a reading step, and give up when the tool rejects its input
proc attempt {what command} {
  if {[catch {uplevel 1 $command} message]} {
    stop "$what: $message"
  }
}

# Read a database of its own and return its block
proc read_block {path} {
  require_file $path
  attempt "reading $path" {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    stop "$path holds no design"
  }
  return [$chip getBlock]
}

# Print the result line and leave with its status
proc finish {result} {
  set seconds [expr {[clock seconds] - $::started}]
  record "run time $seconds s"
  write_report
  foreach message $::failures {
    puts "$::check_label: FAIL $message"
  }
  puts "$::check_label: report in $::report_file, $seconds s"
  if {[llength $::failures] > 0} {
    puts "$::check_label: FAIL, $result"
    exit 1
  }
  puts "$::check_label: PASS, $result"
  exit 0
}

# Announce a spoiled run
if {$fault ne "0"} {
  progress "FAULT=$fault: the design is spoiled in memory and this run must fail"
  record "spoiled run (FAULT=$fault): this run must fail"
}
