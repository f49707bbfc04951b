# Gate netlist of a placed database, opened read-only, for the scan shift run before the final stage
set database [expr {[info exists ::env(SCAN_DATABASE)] ? $::env(SCAN_DATABASE) : "build/sundress_rre/place_repair.odb"}]
read_db $database

set netlist [expr {[info exists ::env(SCAN_NETLIST)] ? $::env(SCAN_NETLIST) : "build/scan/place_repair.v"}]
file mkdir [file dirname $netlist]
write_verilog $netlist
