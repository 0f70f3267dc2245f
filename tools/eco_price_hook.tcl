# ==============================================================================
# eco_price_hook.tcl  Area price of the timing ECO's setup repair in laypnr
# ==============================================================================

# laypnr's setup repair weighs each step's area against the period it gains
# and stops early at its default price of 1.2 % of area per 1 % of period
set_opt_config -area_per_period 10
