s/zero_low = (product <= 14'(threshold_zero));/zero_low = (product < 14'(threshold_zero));/
s/half_difference\[level2\] = 17'(pair_difference\[level2\]) - (17'(product) <<< 2);/half_difference[level2] = 17'(pair_difference[level2]) - (17'(product) <<< 2) - 17'sd1;/
