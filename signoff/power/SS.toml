# Power at the slow corner, where leakage is highest
[power]
corner = "SS"
