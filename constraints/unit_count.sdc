# Clocks for synthesizing one unit alone, to count its cells. Ports are left
# without budgets, since only the size is read from such a run.
foreach port {clk core_clk} {
  if {[llength [get_ports -quiet $port]]} {
    create_clock -name core_clk -period 689.6 [get_ports $port]
  }
}
if {[llength [get_ports -quiet hclk]]} {
  create_clock -name hclk -period 2500 [get_ports hclk]
}
