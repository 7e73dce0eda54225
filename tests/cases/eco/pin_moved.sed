# A signal pin of the abstract moved by one placement grid step
/PIN axi_araddr\[0\]/,/END axi_araddr\[0\]/s/RECT  20.976 0 21 0.084/RECT  21.024 0 21.048 0.084/
