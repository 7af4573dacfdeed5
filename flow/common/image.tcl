# openroad -exit flow/common/image.tcl, with KIT_DIR, DEF_FILE, IMAGE_FILE and LEF_FILES
set kit_dir $::env(KIT_DIR)
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach file $::env(LEF_FILES) { read_lef $file }
read_def $::env(DEF_FILE)

save_image -resolution 0.1 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
