# Repair settings of the router's tool for the top's timing ECO
#
# By its default price of area against period, setup repair at the ECO gave
# up on the last few ps of a near miss (RSZ-9933: 1 % of the period worth
# 2.7 % of area, with 586 % of the cells' area free). The top has room, so
# period is worth more here, and high effort runs more rounds.
set_opt_config -area_per_period 20 -effort high
puts "ECO: repair at 20 % of area for 1 % of period, high effort"

# Hold repair also pads ends that meet the margin narrowly, by the tool's own
# measure of coupling and variation. On the flat reference it put six buffers
# on a force output with 55 ps of hold at FF and took 26 ps of its setup.
# Aim every hold repair of the ECO at its margin alone.
set ::fie_eco_hold_options {-hold_missed_only}
