set ::sdc_mode shift
set ::sdc_grade 1100
source [file join [file dirname [info script]] mld_slice.sdc]
