set constraint_mode shift
source [file join [file dirname [info script]] egress_scheduler.sdc]
