# Texture residency unit functional mode

set tru_mode func
source [file join [file dirname [info script]] tru.sdc]
