# REGISTERS
# With a price on power, placement lines the registers up for their clock, which took the
# clock tree's wire from 97 to 85 mm. From a price of 2 on, the price of period must be twice
# as high, or placement gives period away.
set_opt_config -area_per_power 2 -area_per_period 4
