# Top spare cells
source [file join $::env(FLOW_DIR) lib spare.tcl]

# Regions where late changes land, by the registers of each unit
spare_place {
  axi {u_axi.* s_axi_* request* response* acknowledge* core_in_reset_seen*}
  shot {u_shot.* shot_*}
  readout {u_readout.* result_* rdo_*}
  crossbar {u_crossbar.* gen_desc_o* desc_start*}
  loader {u_loader.* ld_*}
}
