# Smaller buffers below the trunk: the leaves drive about 18 clock pins each, which a BUFx4 drives
# within the sink slew bound.
set clock_tree_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_leaf_buffer BUFx4_ASAP7_75t_L
