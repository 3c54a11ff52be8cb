# ----------------------------------------------------------------------------
# extract_session.tcl : sign-off extraction of a saved block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] extract.tcl]

read_db $::env(EXTRACT_ODB)
foreach corner $::env(EXTRACT_CORNERS) {
  extract_as_signoff $corner $::env(EXTRACT_PREFIX)_$corner.spef
}
