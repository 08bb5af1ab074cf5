# ==============================================================================
# memory_power_check.tcl
# Buffer macro power at full access, by OpenSTA
# ==============================================================================
# Usage: MEMORY_LIB=build/views/fakeregfile_128x64.lib sta -no_init -exit scripts/memory_power_check.tcl
# One macro with both enables high and a 909 ps clock must draw 2.0 mW; with
# one enable high 1.0 mW, with none 0.

set lib      $::env(MEMORY_LIB)
set work_dir [file join [file dirname $lib] memory_power_check]
file mkdir $work_dir

set netlist [file join $work_dir one_macro.v]
set channel [open $netlist w]
puts $channel {module one_macro (rclk, wclk, ren, wen, raddr, waddr, wdata, wmask, rdata);
  input rclk, wclk, ren, wen;
  input [6:0] raddr, waddr;
  input [63:0] wdata, wmask;
  output [63:0] rdata;
  fakeregfile_128x64 u_ram (.rclk(rclk), .wclk(wclk), .ren_in(ren), .raddr_in(raddr), .rdata_out(rdata),
    .wen_in(wen), .waddr_in(waddr), .wdata_in(wdata), .wmask_in(wmask));
endmodule}
close $channel

read_liberty $lib
read_verilog $netlist
link_design one_macro
create_clock -name core_clk -period 0.909 [get_ports {rclk wclk}]
set_power_activity -input_ports [get_ports {raddr* waddr* wdata* wmask*}] -activity 0 -duty 0.5

set failed 0
foreach {read write expected} {1 1 2.0 1 0 1.0 0 1 1.0 0 0 0.0} {
    set_power_activity -input_ports [get_ports ren] -activity 0 -duty $read
    set_power_activity -input_ports [get_ports wen] -activity 0 -duty $write
    sta::with_output_to_variable text {report_power -digits 6 -instances [get_cells u_ram]}
    if {![regexp {\n\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+u_ram} $text -> internal switching leakage total]} {
        puts "FAIL no power reported for u_ram"
        exit 1
    }
    set milliwatts [expr {$total * 1000.0}]
    set verdict [expr {abs($milliwatts - $expected) <= 0.01 * max($expected, 0.1) ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} { set failed 1 }
    puts [format "ren %d wen %d: %.4f mW, expected %.1f mW, %s" $read $write $milliwatts $expected $verdict]
}
exit $failed
