# ============================================================================
# power.tcl - power of the flat design from simulated activity
# ============================================================================

source scripts/load_flat.tcl

set saif  [lindex [env_words MEASURE_SAIF] 0]
set scope [lindex [env_words MEASURE_SAIF_SCOPE] 0]
require_file $saif

read_saif -scope $scope $saif
report_power -digits 6
exit 0
