Clock skew and insertion of the signed-off layout
=================================================

From make skew on the sign-off parasitics of commit 7f272c8, in ns. Insertion is the latest clock arrival at a
flip-flop, latch or SRAM clock pin; skew is the spread over flip-flops and latches.

::

    figure                                                                  value    limit  result
    func slow clk_s insertion                                               2.644      2.7  met
    func slow clk_s skew                                                    0.225      0.6  met
    func slow clk_det insertion                                             2.596      3.0  met
    func slow clk_det skew                                                  0.110      0.6  met
    func slow clk_dec insertion                                             2.628      3.0  met
    func slow clk_dec skew                                                  0.209      0.6  met
    func slow HCLK skew                                                     0.024      0.6  met
    func slow clk_s to clk_det crossing skew (4129 and 201 flip-flops)      0.164      0.6  met
    func slow clk_s to clk_dec crossing skew (4681 and 404 flip-flops)      0.215      0.6  met
    func typ clk_s insertion                                                1.687      2.7  met
    func typ clk_s skew                                                     0.170      0.6  met
    func typ clk_det insertion                                              1.627      3.0  met
    func typ clk_det skew                                                   0.074      0.6  met
    func typ clk_dec insertion                                              1.682      3.0  met
    func typ clk_dec skew                                                   0.160      0.6  met
    func typ HCLK skew                                                      0.021      0.6  met
    func typ clk_s to clk_det crossing skew (4129 and 201 flip-flops)       0.109      0.6  met
    func typ clk_s to clk_dec crossing skew (4681 and 404 flip-flops)       0.164      0.6  met
    func fast clk_s insertion                                               1.135      2.7  met
    func fast clk_s skew                                                    0.137      0.6  met
    func fast clk_det insertion                                             1.067      3.0  met
    func fast clk_det skew                                                  0.049      0.6  met
    func fast clk_dec insertion                                             1.127      3.0  met
    func fast clk_dec skew                                                  0.122      0.6  met
    func fast HCLK skew                                                     0.020      0.6  met
    func fast clk_s to clk_det crossing skew (4129 and 201 flip-flops)      0.069      0.6  met
    func fast clk_s to clk_dec crossing skew (4681 and 404 flip-flops)      0.129      0.6  met
    shift slow scan_clk core side skew (10584 sinks)                        0.225      0.6  met
    shift slow scan_clk bus side skew (381 sinks)                           0.024      0.6  met
    shift slow scan_clk skew between the bus and core sides                 0.536      0.6  met
    shift typ scan_clk core side skew (10584 sinks)                         0.170      0.6  met
    shift typ scan_clk bus side skew (381 sinks)                            0.021      0.6  met
    shift typ scan_clk skew between the bus and core sides                  0.358      0.6  met
    shift fast scan_clk core side skew (10584 sinks)                        0.137      0.6  met
    shift fast scan_clk bus side skew (381 sinks)                           0.020      0.6  met
    shift fast scan_clk skew between the bus and core sides                 0.234      0.6  met
