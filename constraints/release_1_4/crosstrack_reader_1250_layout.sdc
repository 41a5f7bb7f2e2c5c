source [file join [file dirname [info script]] crosstrack_reader_1250.sdc]

# scan_en stays free so that layout times the shift paths and repairs their
# hold. Its setup is not repaired at the core period, because scan_en is held
# at 0 in functional operation and changes only between shift and capture, at
# the 5 ns shift clock.
set_false_path -setup -from [get_ports scan_en]

# scan_in feeds only scan inputs, which shift at 5 ns, so its setup is not
# repaired at the core period either
set_false_path -setup -from [get_ports scan_in*]
