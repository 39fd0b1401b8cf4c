# Power and static IR drop at the slow corner, the targets' corner
[power]
corner = "SS"
