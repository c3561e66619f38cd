# DRIVERS
# Kept apart from ldpc_top.sdc so that a timing view can be written without it. A driving cell on the
# clock port would be counted into every arc of the view.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
