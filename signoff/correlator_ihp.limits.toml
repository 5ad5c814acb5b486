# Angaran-CORR correlator, IHP SG13G2 reference synthesis: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 100000                 # twice the estimate for the same RTL on IHP cells: a ceiling
