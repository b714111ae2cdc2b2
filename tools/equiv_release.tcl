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
