2c345cd2088123d7931c20425a3bafc84cafd55ae26d28af1bdabade0b1702c2  r2c.def
