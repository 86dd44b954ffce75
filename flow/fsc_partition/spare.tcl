# Partition spare cells
source [file join $::env(FLOW_DIR) lib spare.tcl]

# Regions where late changes land, by the registers of each unit
spare_place {
  fetch {u_fetch.* instruction* pc* fetching* gate_retired* program_capture*}
  scheduler {u_scheduler.* tone_* desc_* res_clear_*}
  frame {u_frame.* frame_*}
  control {u_control.* ld_* load_* line_table* start* stop* run_halted* program_*}
}
