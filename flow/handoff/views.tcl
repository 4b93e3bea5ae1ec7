# Hand-off views of one level at one corner

set level $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
set label "$level $corner"

proc say {text} {
  puts "handoff_views: $::label: $text"
  flush stdout
}

proc stop {text} {
  say "$text: FAIL"
  exit 1
}

# Check that every input exists
set libs [concat $::env(HANDOFF_[string toupper $corner]_LIBS) $::env(HANDOFF_EXTRA_LIBS)]
set inputs [concat [list $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $::env(FLOW_SDC_FILE)] $libs]
foreach file $inputs {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# Read the corner's libraries and the routed layout
# Each session loads one corner, so that each view gets its own clock-to-output.
suppress_msg 1212 1111 1140 1010 198
say "reading [llength $libs] Liberty files"
foreach lib $libs {
  read_liberty $lib
}
say "reading $::env(HANDOFF_DB)"
read_db $::env(HANDOFF_DB)
if {[[ord::get_db_block] getName] ne $level} {
  stop "the layout is of [[ord::get_db_block] getName], not $level"
}

# Read the functional constraints without the ports' driving cells
# write_timing_model counts the clock port's driving cell into every arc, and both levels'
# constraints leave the cells out under WRITING_VIEWS.
set ::env(WRITING_VIEWS) 1
if {[catch {read_sdc $::env(FLOW_SDC_FILE)} message]} {
  stop "can't read $::env(FLOW_SDC_FILE): $message"
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write nominal views
# The top's constraints derate the views' arcs like any cell's, so the views leave out the
# level's own 5% derates, which would count twice there. The SRAMs keep their 10%.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay

# Read the parasitics of sign-off's extraction
# The reader only warns where the file names a net or pin that the layout lacks, so any
# warning stops the view.
say "reading $::env(HANDOFF_SPEF)"
sta::redirect_string_begin
set failed [catch {read_spef $::env(HANDOFF_SPEF)} message]
set text [sta::redirect_string_end]
if {$failed} {
  stop "can't read $::env(HANDOFF_SPEF): $message"
}
set warnings [lsearch -all -inline -nocase [split $text "\n"] *warning*]
if {[llength $warnings] > 0} {
  stop "$::env(HANDOFF_SPEF) gave [llength $warnings] warnings, such as: [lindex $warnings 0]"
}

# Write the timing view
say "writing $::env(HANDOFF_LIB)"
file mkdir [file dirname $::env(HANDOFF_LIB)]
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(HANDOFF_LIB)
if {![file exists $::env(HANDOFF_LIB)] || [file size $::env(HANDOFF_LIB)] == 0} {
  stop "no timing view written"
}

# Write the layout view once
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
  say "writing $::env(HANDOFF_LEF)"
  file mkdir [file dirname $::env(HANDOFF_LEF)]
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  if {![file exists $::env(HANDOFF_LEF)] || [file size $::env(HANDOFF_LEF)] == 0} {
    stop "no LEF written"
  }
}
say "PASS"
exit 0
