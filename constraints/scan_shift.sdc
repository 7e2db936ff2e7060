set mad_mode scan_shift
source [file join [file dirname [info script]] nuthatch_mad.sdc]
