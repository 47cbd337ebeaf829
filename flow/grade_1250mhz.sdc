# SPEED GRADE 1.25 GHZ
# The clk period in ps. flow/ifg_func.sdc, read after this file, takes it from here. The flow builds
# the layout at this grade.
set clk_period 800
