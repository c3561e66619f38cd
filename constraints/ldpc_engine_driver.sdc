# DRIVERS
# Kept apart from ldpc_engine.sdc so that the engine's timing view can be written without it. A driving cell
# on the clock port would be counted into every arc of the view, and the top times the engine by that view.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
