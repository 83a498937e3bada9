# Bit 0 of interpolate_i_carry stuck at 1, which adds one to the sum and changes the gain when the fraction bits are all ones
s/assign interpolated_i = interpolate_i_sum + interpolate_i_carry;/assign interpolated_i = interpolate_i_sum + {interpolate_i_carry[27:1], 1'b1};/
