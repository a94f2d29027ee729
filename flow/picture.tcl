# ------------------------------------------------------------------
# picture.tcl: image of a layout stage from its DEF
# ------------------------------------------------------------------

source flow/config.tcl

read_lef $kit::tech_lef
read_lef $kit::cell_lef
read_lef $kit::sram_lef
read_def $::env(FLOW_INPUT)

# The rails would cover everything at this scale.
save_image -resolution 2.0 \
    -display_option {Layers/Metal1 false} \
    -display_option {Blockages/Placement true} \
    -display_option {Nets/Signal false} \
    $::env(FLOW_OUTPUT)
