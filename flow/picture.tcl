# Layout picture

source flow/settings.tcl
source flow/lef.tcl
read_def $::env(PICTURE_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
