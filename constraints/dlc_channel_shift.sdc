# SCAN SHIFT MODE
set shift_mode 1
source [file join [file dirname [info script]] dlc_channel.sdc]
unset shift_mode
