Crossing report of the signed-off layout
==================  ==========  =========  ==========  =========  =========
group               slow setup  slow hold  fast setup  fast hold  endpoints
==================  ==========  =========  ==========  =========  =========
parasitics           extracted              extracted                      
clk_s to clk_det         2.518      0.333       6.167      0.099        350
clk_det to clk_s         2.101      0.356       6.158      0.111       3759
clk_s to clk_dec         1.884      0.323       5.854      0.086        455
clk_dec to clk_s         2.494      0.325       6.320      0.113       3722
clk_det to clk_dec      15.444      0.407      16.574      0.102          5
clk_dec to clk_det      15.657      0.375      16.555      0.147          6
HCLK to the core         3.405       none       6.636       none         57
the core to HCLK         7.628       none       8.284       none        163
==================  ==========  =========  ==========  =========  =========
