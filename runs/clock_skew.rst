Clock skew and insertion of the signed-off layout
=================================================

From make skew on the sign-off parasitics of commit e4db567, in ns. Insertion is the latest clock arrival at a
flip-flop, latch or SRAM clock pin; skew is the spread over flip-flops and latches.

::

    figure                                                                  value    limit  result
    func slow clk_s insertion                                               2.551      2.7  met
    func slow clk_s skew                                                    0.288      0.6  met
    func slow clk_det insertion                                             2.377      3.0  met
    func slow clk_det skew                                                  0.138      0.6  met
    func slow clk_dec insertion                                             2.438      3.0  met
    func slow clk_dec skew                                                  0.189      0.6  met
    func slow HCLK skew                                                     0.020      0.6  met
    func slow clk_s to clk_det crossing skew (4129 and 201 flip-flops)      0.285      0.6  met
    func slow clk_s to clk_dec crossing skew (4681 and 404 flip-flops)      0.302      0.6  met
    func typ clk_s insertion                                                1.609      2.7  met
    func typ clk_s skew                                                     0.189      0.6  met
    func typ clk_det insertion                                              1.529      3.0  met
    func typ clk_det skew                                                   0.100      0.6  met
    func typ clk_dec insertion                                              1.530      3.0  met
    func typ clk_dec skew                                                   0.109      0.6  met
    func typ HCLK skew                                                      0.019      0.6  met
    func typ clk_s to clk_det crossing skew (4129 and 201 flip-flops)       0.160      0.6  met
    func typ clk_s to clk_dec crossing skew (4681 and 404 flip-flops)       0.188      0.6  met
    func fast clk_s insertion                                               1.069      2.7  met
    func fast clk_s skew                                                    0.128      0.6  met
    func fast clk_det insertion                                             1.031      3.0  met
    func fast clk_det skew                                                  0.075      0.6  met
    func fast clk_dec insertion                                             1.021      3.0  met
    func fast clk_dec skew                                                  0.075      0.6  met
    func fast HCLK skew                                                     0.018      0.6  met
    func fast clk_s to clk_det crossing skew (4129 and 201 flip-flops)      0.090      0.6  met
    func fast clk_s to clk_dec crossing skew (4681 and 404 flip-flops)      0.118      0.6  met
    shift slow scan_clk core side skew (10584 sinks)                        0.312      0.6  met
    shift slow scan_clk bus side skew (381 sinks)                           0.020      0.6  met
    shift slow scan_clk skew between the bus and core sides                 0.412      0.6  met
    shift typ scan_clk core side skew (10584 sinks)                         0.189      0.6  met
    shift typ scan_clk bus side skew (381 sinks)                            0.019      0.6  met
    shift typ scan_clk skew between the bus and core sides                  0.265      0.6  met
    shift fast scan_clk core side skew (10584 sinks)                        0.128      0.6  met
    shift fast scan_clk bus side skew (381 sinks)                           0.018      0.6  met
    shift fast scan_clk skew between the bus and core sides                 0.162      0.6  met
