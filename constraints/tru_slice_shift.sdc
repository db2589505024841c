# Texture residency unit slice scan shift mode

set tru_mode shift
source [file join [file dirname [info script]] tru_slice.sdc]
