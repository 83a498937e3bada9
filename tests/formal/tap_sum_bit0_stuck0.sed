# Bit 0 of the register interpolate_i_sum stuck at 0 at its output, where the interpolation sum reads it
s/assign interpolated_i = interpolate_i_sum + interpolate_i_carry;/assign interpolated_i = {interpolate_i_sum[27:1], 1'b0} + interpolate_i_carry;/
