set mad_mode msg_off
source [file join [file dirname [info script]] nuthatch_mad.sdc]
