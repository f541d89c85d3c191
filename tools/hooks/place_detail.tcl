# Repair settings kept in the database

# Leave out the cures against switching neighbours where a level asks so
if {[info exists ::crosstalk_repair] && !$::crosstalk_repair} {
  set_signoff_parts -noise_cures 0
}
