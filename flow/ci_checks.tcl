set database $::env(FLOW_BUILD)/3_2_global.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
read_db $database
source $::env(PROJECT_ROOT)/flow/corners.tcl
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "ci_checks: FAIL $message"
    incr failures
}

proc captured {command} {
    utl::redirectStringBegin
    set status [catch {uplevel 1 $command} message]
    set output [utl::redirectStringEnd]
    if {$status} {
        append output "\n$message"
    }
    puts -nonewline $output
    return $output
}

# constraints that match nothing
# CHECK_SDC adds constraints of a trial on top of the project's own.
set messages [captured {
    source $::env(PROJECT_ROOT)/flow/constraints.tcl
    if {[info exists ::env(CHECK_SDC)]} {
        read_sdc $::env(CHECK_SDC)
    }
}]
foreach line [split $messages "\n"] {
    if {[regexp {WARNING STA-|ERROR|Error} $line]} {
        fail "constraints: [string trim $line]"
    }
}

# unconstrained endpoints, clocks and loops
set report [captured {check_setup -verbose -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}]
if {[string trim $report] ne ""} {
    fail "check_setup reports problems"
}

# Scan inputs stay open until the chains are stitched, so an open SCD pin is the one endpoint allowed
# to be unconstrained here.
set report [captured {check_setup -verbose -unconstrained_endpoints}]
set open_scan_inputs 0
set unconstrained {}
foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
        continue
    }
    set pin [sta::find_pin $endpoint]
    if {[string match */SCD $endpoint] && $pin ne "NULL" && [$pin net] eq "NULL"} {
        incr open_scan_inputs
    } else {
        lappend unconstrained $endpoint
    }
}
if {[llength $unconstrained]} {
    fail "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}
puts "ci_checks: $open_scan_inputs open scan inputs left unconstrained until the chains are stitched"

# Only the asynchronous resets, which a set_max_delay bounds, may lack an input delay.
set asynchronous {hresetn rst_core_n smp_rst_n}
set report [captured {check_setup -verbose -no_input_delay}]
set undelayed {}
foreach line [split $report "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> port]} {
        lappend undelayed $port
    }
}
if {[lsort $undelayed] ne [lsort $asynchronous]} {
    fail "inputs without a delay are {[lsort $undelayed]}, expected {$asynchronous}"
}

# supply connections
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "power grid of $net: $message"
    }
}
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating} {
    fail "$floating supply pins are not connected"
}

if {$failures} {
    puts "ci_checks: FAIL ($failures)"
    exit 1
}
puts "ci_checks: PASS"
