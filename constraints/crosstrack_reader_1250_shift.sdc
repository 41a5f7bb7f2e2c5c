# scan shift runs at 5 ns in both grades
source [file join [file dirname [info script]] crosstrack_reader_shift.sdc]
