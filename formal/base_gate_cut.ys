hierarchy -check -top base_gate_env
proc

# The environment's clock steps on the global clock.
select -set global_ffs base_gate_env/w:global_clk %co1 t:$dff %i
formalff -clk2ff @global_ffs
setattr -unset replaced_by_gclk base_gate_env/w:*
flatten
setundef -undriven -expose
opt_clean
