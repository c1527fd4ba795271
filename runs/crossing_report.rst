Crossing report of the signed-off layout
========================================

Setup and hold slack in ns per crossing group, from the sign-off parasitics of commit e4db567
(make crossing-report). HCLK crossings are bounded by set_max_delay and have no hold check.

==================  ==========  =========  ==========  =========  =========
group               slow setup  slow hold  fast setup  fast hold  endpoints
==================  ==========  =========  ==========  =========  =========
parasitics           extracted              extracted                      
clk_s to clk_det         2.613      0.457       6.006      0.124        342
clk_det to clk_s         1.940      0.170       6.061      0.054       3753
clk_s to clk_dec         2.717      0.393       6.047      0.137        453
clk_dec to clk_s         2.206      0.293       6.219      0.073       3718
clk_det to clk_dec      14.556      0.338      16.268      0.120          6
clk_dec to clk_det      15.502      0.539      16.595      0.164          9
HCLK to the core         3.809       none       6.814       none         57
the core to HCLK         7.640       none       8.289       none        163
==================  ==========  =========  ==========  =========  =========
