# Power and static IR drop at the typical corner, for figures beside sign-off's (make power-tt)
[power]
corner = "TT"
