# LEF abstract of the final layout

source flow/settings.tcl

read_libraries
read_db $::env(STAGE_IN)

# Every layer that the block uses is blocked over its whole area, apart from the pins, so the
# chip routes no wire across the block.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/esc.lef
