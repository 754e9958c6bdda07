yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set output $::env(CELL_MODELS)

# LOGIC AND FLOPS FROM LIBERTY
# Functions are the same at every corner, so the typical files serve.
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz]
  }
  lappend libraries {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_2*.lib]
}
foreach library $libraries {
  read_liberty -ignore_miss_func -ignore_miss_dir $library
}
write_verilog -noattr $output

# CLOCK GATES
# Yosys leaves out cells described by a state table, so the integrated clock
# gates are written here: a latch open while CLK is low, then an AND.
set gates {}
foreach library $libraries {
  if {[string match *SEQ* $library]} {
    set file [open $library]
    set text [read $file]
    close $file
    lappend gates {*}[regexp -all -inline {cell\s*\(\s*"?(ICG\w+)} $text]
  }
}
set file [open $output a]
foreach {match gate} $gates {
  puts $file "module $gate (GCLK, ENA, SE, CLK);"
  puts $file "  output GCLK;"
  puts $file "  input ENA, SE, CLK;"
  puts $file "  reg enabled;"
  puts $file "  always @*"
  puts $file "    if (!CLK) enabled = ENA | SE;"
  puts $file "  assign GCLK = CLK & enabled;"
  puts $file "endmodule"
}
close $file
if {![llength $gates]} {
  error "no clock gate cells found in [llength $libraries] Liberty files"
}
puts "wrote [expr {[llength $gates] / 2}] clock gate models to $output"
