# ------------------------------------------------------------------
# picture.tcl
# Layout picture of the top at one stage
# ------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc

set picture $::env(WORK_HOME)/fascia_attn_$stage.png

# cells, macros, pins and blockages, without the grid and the wiring
save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/* false} \
  -display_option {Layers/M4 true} \
  -display_option {Layers/M5 true} \
  -display_option {Misc/Instances/Names true} \
  -display_option {Misc/Instances/Blockages true} \
  -display_option {{Misc/Scale bar} true} \
  $picture
utl::report "Wrote $picture"
