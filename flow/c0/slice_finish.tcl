source flow/slice/finish.tcl
source flow/c0/gate_report.tcl
