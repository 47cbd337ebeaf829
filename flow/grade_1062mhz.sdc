# SPEED GRADE 1.0625 GHZ
# The clk period in ps. flow/ifg_func.sdc, read after this file, takes it from here. Sign-off judges
# the layout built at 1.25 GHz at this grade too.
set clk_period 941
