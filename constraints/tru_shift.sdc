# Texture residency unit scan shift mode

set tru_mode shift
source [file join [file dirname [info script]] tru.sdc]
