# Power at the typical corner, sign-off's default
[power]
corner = "TT"
