# Top, functional mode, for writing timing views
#
# The drivers are left out because the view writer adds the clock port's
# driving cell to every arc, so the chip would read hold from the block about
# 25 ps better than flat timing does. Scan enable and test mode stay free, as
# in the partition's views, so that their arcs are in the model.

set clk_period 952
set pclk_period 5000
set tck_period 20000
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir niu_clocks.sdc]
source [file join $constraints_dir derates.sdc]
source [file join $constraints_dir port_load.sdc]
source [file join $constraints_dir niu_budgets.sdc]
source [file join $constraints_dir niu_resets.sdc]
source [file join $constraints_dir niu_crossings.sdc]
