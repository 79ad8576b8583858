# Meant to fail: the partition's functional constraints without the output delays of the return bus.
set channel [open constraints/pfom_corr.func.sdc]
set lines [split [read $channel] \n]
close $channel
eval [join [lsearch -all -inline -not $lines {*rt_\*_o\**}] \n]
