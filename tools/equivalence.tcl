# ----------------------------------------------------------------------------
# equivalence.tcl : eqcheck job for a placed netlist against the RTL
# ----------------------------------------------------------------------------
# Run by tclsh: equivalence.tcl TOP NETLIST STAGES JOB_DIR LIBERTY_FILES
# The job folder must be a real path, with its inputs one folder below it.

lassign $argv top netlist stages job_dir liberty_files
set input_dir $job_dir/in
file delete -force $input_dir/net.v $input_dir/stages
file mkdir $input_dir

# Scan outputs exist only once the chains are stitched, so the checked copy of the
# netlist leaves them out, as the reference does. scan_en is held at 0 in the job.
set source [open $netlist]
set text [read $source]
close $source
regsub -all {,\s*scan_out\s*(?=[,)])} $text {} text
regsub -all {\(\s*scan_out\s*,} $text {(} text
regsub -all {\n\s*output\s+\[\d+:0\]\s+scan_out\s*;} $text {} text
regsub -all {\n\s*output\s+scan_out\s*;} $text {} text
regsub -all {\n\s*assign\s+scan_out(\[\d+\])?\s*=[^;]*;} $text {} text
set copy [open $input_dir/net.v w]
puts -nonewline $copy $text
close $copy

file copy $stages $input_dir/stages

set job [open $job_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap file $liberty_files { format '%s' $file }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "ignored_cells: \['TAPCELL*'\]"
puts $job "budget_wall_s: 900"
puts $job "threads: 8"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
