# Layout picture

source flow/settings.tcl
source flow/lef.tcl
read_def $::env(PICTURE_DEF)

# Hide the named layers, such as the supply straps that would cover the routing
set options {}
if {[info exists ::env(PICTURE_HIDE)]} {
    foreach layer $::env(PICTURE_HIDE) {
        lappend options -display_option [list Layers/$layer false]
    }
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
