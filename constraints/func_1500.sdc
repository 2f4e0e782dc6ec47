set levee_grade 1500
source [file join [file dirname [info script]] func.sdc]
