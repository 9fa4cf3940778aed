# REPAIR EFFORT
# The router's repair weighs a percent of the period against a percent of
# area, about 1.5 to 1 by default, and stopped the ECO's setup repair 0.7 ns
# short with 58% of the core free (run 015). Here a percent of the period is
# worth 20 percent of area.
set_opt_config -area_per_period 20
