hierarchy -check -top hit_valid_env
proc

# The environment's clock steps on the global clock.
select -set global_ffs hit_valid_env/w:global_clk %co1 t:$dff %i
formalff -clk2ff @global_ffs
setattr -unset replaced_by_gclk hit_valid_env/w:*
flatten

# CUT
# The macros leave the model. Their inputs are compared and their read data
# is shared.
select -set cut t:hag_sram_2p_512x32
select -set cut_inputs @cut %ci1 w:* %i @cut %co1 w:* %i %d
expose @cut_inputs
delete @cut
setundef -undriven -expose
opt_clean
