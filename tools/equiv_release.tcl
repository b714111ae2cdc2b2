# Equivalence of one RTL module to the same module of an older release

# Exit status, read by scripts/equiv_release.mk: 0 proved, 1 unequal, 2 undecided,
# 3 out of time, 4 the check could not run.
if {[llength $argv] < 5} {
    puts stderr "usage: tclsh tools/equiv_release.tcl WORKDIR MODULE NEW_FILELIST OLD_FILELIST LIBERTY..."
    exit 4
}
set liberty [lassign $argv work_dir top new_list old_list]
set threads [expr {[info exists env(EQUIV_THREADS)] ? $env(EQUIV_THREADS) : 4}]
set budget [expr {[info exists env(EQUIV_BUDGET_S)] ? $env(EQUIV_BUDGET_S) : 900}]
set here [file dirname [file normalize [info script]]]

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc stop {code message} {
    puts "equiv_release: $message"
    exit $code
}

foreach path [concat [list $new_list $old_list] $liberty] {
    if {![file isfile $path]} {
        stop 4 "missing $path"
    }
}
set new_files [split [string trim [read_text $new_list]] \n]
set old_files [split [string trim [read_text $old_list]] \n]
foreach path [concat $new_files $old_files] {
    if {![file isfile $path]} {
        stop 4 "missing $path"
    }
}
set liberty [lmap path $liberty { exec realpath $path }]
set lib_options {}
foreach path $liberty {
    lappend lib_options --lib $path
}

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
file delete -force $work_dir
file mkdir [file join $work_dir in]
set work_dir [exec realpath $work_dir]
set inputs [file join $work_dir in]

# new RTL, synthesized alone
# Registers keep their stored polarity, or a flop may hold the complement of its
# register and the check fail.
set synth_log [file join $work_dir synth.log]
if {[catch {exec gatesyn --top $top {*}$lib_options --threads $threads --same-polarity \
        --stages [file join $inputs stages] -o [file join $inputs net.v] {*}$new_files \
        > $synth_log 2>@1}]} {
    stop 4 "synthesis of $top failed, see $synth_log"
}

# reference from the old RTL
set ref_log [file join $work_dir ref.log]
if {[catch {exec gatesyn ref --top $top {*}$lib_options -o [file join $inputs ref.v] \
        --findings [file join $inputs ref.findings] {*}$old_files > $ref_log 2>@1}]} {
    stop 4 "the reference of $top could not be written, see $ref_log"
}
foreach name {ref.v ref.v.boxes ref.findings net.v} {
    if {![file isfile [file join $inputs $name]]} {
        stop 4 "no $name was written"
    }
}

# ports added since the old release
# An input that the old module lacks is tied low in a copy of the netlist, and an
# output that it lacks is taken off it, so that the rest is compared as before. A
# port that the old module has and the new one lacks stops the check.
proc ports_of {text} {
    set ports [dict create]
    foreach {- direction name} [regexp -all -line -inline {^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;} $text] {
        dict set ports $name $direction
    }
    return $ports
}
set net_text [read_text [file join $inputs net.v]]
set ref_ports [ports_of [read_text [file join $inputs ref.v]]]
set net_ports [ports_of $net_text]
if {![dict size $ref_ports] || ![dict size $net_ports]} {
    stop 4 "no ports read from ref.v or net.v"
}
dict for {name direction} $ref_ports {
    if {![dict exists $net_ports $name]} {
        stop 4 "port $name of the old $top is no port of the new one"
    }
    if {[dict get $net_ports $name] ne $direction} {
        stop 4 "port $name is an $direction of the old $top and an [dict get $net_ports $name] of the new one"
    }
}
if {![regexp [format {module\s+%s\s*\(([^;]*)\)\s*;} $top] $net_text header port_list]} {
    stop 4 "no module header of $top in net.v"
}
set names [lmap port [split $port_list ,] { string trim $port }]
set added {}
dict for {name direction} $net_ports {
    if {[dict exists $ref_ports $name]} continue
    set index [lsearch -exact $names $name]
    if {$index < 0} {
        stop 4 "added port $name is not in the header of $top"
    }
    set names [lreplace $names $index $index]
    set declaration [format {^(\s*)%s(\s+(?:\[[^\]]*\]\s*)?)%s\s*;} $direction $name]
    if {$direction eq "input"} {
        set width 1
        if {[regexp -line $declaration $net_text -> - range] && [regexp {\[(\d+):(\d+)\]} $range -> msb lsb]} {
            set width [expr {abs($msb - $lsb) + 1}]
        }
        set edits [regsub -line $declaration $net_text "\\1wire\\2$name;\n\\1assign $name = ${width}'b0;" net_text]
        lappend added "$name (input, tied low)"
    } else {
        set edits [regsub -line $declaration $net_text "\\1wire\\2$name;" net_text]
        lappend added "$name (output, taken off)"
    }
    if {$edits != 1} {
        stop 4 "could not edit the declaration of added port $name ($edits edits)"
    }
}
if {[llength $added]} {
    set start [string first $header $net_text]
    set net_text [string replace $net_text $start [expr {$start + [string length $header] - 1}] \
        "module $top\([join $names {, }]\);"]
    write_text [file join $inputs net.v] $net_text
}
puts "equiv_release: ports added since the old release: [expr {[llength $added] ? [join $added {, }] : {none}}]"

# clocks and test inputs of the module
# Both clocks are listed where the module has them, and scan_en and test_mode are
# held low, so that the functional behaviour alone is compared.
set inputs_of_top {}
foreach {- name} [regexp -all -line -inline {^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;} \
        [read_text [file join $inputs ref.v]]] {
    lappend inputs_of_top $name
}
set clocks [lmap name {clk pclk} { if {$name ni $inputs_of_top} continue; set name }]
if {![llength $clocks]} {
    stop 4 "$top has neither clk nor pclk among its inputs"
}
set held [lmap name {scan_en test_mode} { if {$name ni $inputs_of_top} continue; set name }]
set constants ""
if {[llength $held]} {
    set constants "constants: {[join [lmap name $held { format {%s: 0} $name }] {, }]}\n"
}

# An x in the RTL lets either value pass only where the findings name one.
set golden_x free
foreach line [split [read_text [file join $inputs ref.findings]] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}

# job
set job [read_text [file join $here equiv_job.yaml]]
set job [string map [list \
    @TOP@ $top \
    @LIBERTY@ [join [lmap path $liberty { format '%s' $path }] ", "] \
    @GOLDEN_X@ $golden_x \
    @CLOCKS@ [join [lmap clock $clocks { format '%s' $clock }] ", "] \
    @CONSTANTS@ $constants \
    @THREADS@ $threads \
    @BUDGET@ $budget] $job]
write_text [file join $work_dir job.yaml] $job
puts "equiv_release: $top, clocks [join $clocks], held low: [expr {[llength $held] ? [join $held] : {none}}]"

# check
# The budget is the checker's own; the outer limit only catches a run that
# overstays it.
cd $work_dir
set limit [expr {$budget + 120}]
set status [catch {exec timeout $limit eqcheck --config job.yaml > check.log 2>@1} message options]
set code 0
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
}
set log [read_text check.log]
set verdict ""
regexp -line {Verdict: (.*)$} $log -> verdict
foreach line [lrange [regexp -all -line -inline {(?:Found difference for|diagnosis: points that differ).*$} $log] 0 3] {
    puts "equiv_release: $line"
}
puts "equiv_release: verdict [expr {$verdict eq {} ? {none} : $verdict}]"
switch -- $code {
    0 {
        if {![string match "EQUIVALENT (exit 0)*" $verdict]} {
            stop 4 "the checker ended without a proof line, see [file join $work_dir check.log]"
        }
        exit 0
    }
    1 { exit 1 }
    2 { exit [expr {[string match "*budget-exhausted*" $verdict] ? 3 : 2}] }
    124 { stop 3 "the checker was stopped after $limit s" }
    default { stop 4 "the checker ended with status $code, see [file join $work_dir check.log]" }
}
