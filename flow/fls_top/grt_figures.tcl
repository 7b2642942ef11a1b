source $::env(LEVEL_DIR)/clock_figures.tcl

# FIGURES
# Global-route parasitics, after the flow's repair at this stage
report_tree grt
report_slack grt
