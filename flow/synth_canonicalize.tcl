# Slang names each module after its instance (mad_msg$nuthatch_mad.u_msg). The
# modules kept as hierarchy get their plain names back, so that the UPF, the
# fence and SYNTH_KEEP_MODULES find them.
foreach module $::env(SYNTH_KEEP_MODULES) {
  set elaborated [tee -q -s result.string select -list-mod "${module}\$*"]
  set elaborated [string trim $elaborated]
  if {[llength $elaborated] != 1} {
    error "expected one elaborated module for $module, found [llength $elaborated]: $elaborated"
  }
  yosys chtype -map $elaborated $module
  yosys rename $elaborated $module
}
