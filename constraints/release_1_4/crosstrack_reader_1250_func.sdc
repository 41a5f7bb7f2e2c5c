# in functional mode the scan path is closed at every flop and clock gate
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] crosstrack_reader_1250.sdc]
