# Texture residency unit slice functional mode

set tru_mode func
source [file join [file dirname [info script]] tru_slice.sdc]
