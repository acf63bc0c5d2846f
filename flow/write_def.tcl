set project_dir $::env(PROJECT_DIR)
set flow_dir $project_dir/[expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set odb_path [expr {[info exists ::env(PICTURE_ODB)] ? $::env(PICTURE_ODB) : "$flow_dir/stages/5_place.odb"}]
set def_path [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$flow_dir/stages/picture.def"}]

read_db $odb_path
write_def $def_path
