read_db $::env(PICTURE_DB)
gui::show "source scripts/layout_view.tcl" false
