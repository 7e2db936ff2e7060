set mad_mode func
source [file join [file dirname [info script]] nuthatch_mad.sdc]
