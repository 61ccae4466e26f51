# the core clock's period in ps, 1.000 ns for the 1.0 GHz grade; the
# partition's port budgets, the bound on the clock crossings and resets and
# the chain ports' multicycles follow it
set core_period 1000
