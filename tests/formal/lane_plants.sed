s/multiple = (zero_low & ~one_low) ? six_times_product : twice_product;/multiple = twice_product;/
s/half_difference\[level2\] = 17'(pair_difference\[level2\]) - (17'(product) <<< 2);/half_difference[level2] = 17'(pair_difference[level2]) - (17'(product) <<< 2) - 17'sd1;/
