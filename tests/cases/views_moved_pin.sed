# deliberate bad input: pin rx_data0[5] of the abstract moved by 1 um
/PIN rx_data0\[5\]/,/END rx_data0\[5\]/s/RECT  7\.872 0 7\.896 0\.6/RECT  8.872 0 8.896 0.6/
