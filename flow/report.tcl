# ============================================================================
# report.tcl
# Timing, congestion and picture of a placed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DICE_ODB)
read_sdc $::env(DICE_ROOT)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set stage  $::env(DICE_STAGE)
set folder $::env(DICE_REPORTS)
file mkdir $folder

# ----------------------------------------------------------------------------
# Timing, functional mode
# ----------------------------------------------------------------------------
set report $folder/$stage.rpt
check_setup -verbose > $report
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 30 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 30 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 2 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $folder/$stage.congestion.rpt \
  -verbose

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Supply nets hidden, so that the cells show.
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $folder/$stage.png
