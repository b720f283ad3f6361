source [file join [file dirname [info script]] .. flow constraints lcu_shift.sdc]
source [file join [file dirname [info script]] lcu_eco_vector.sdc]
