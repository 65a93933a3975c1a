# Picture of a layout DEF: openroad -exit scripts/layout_image.tcl, with DEF and IMAGE set
set platform_dir $::env(PLATFORM_DIR)
set orfs_platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $orfs_platform/lef/sky130_fd_sc_hd.tlef
read_lef $orfs_platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $platform_dir/lef/*.lef] { read_lef $lef }
read_def $::env(DEF)
save_image -width 1600 $::env(IMAGE)
