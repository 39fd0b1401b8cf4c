# Constraint coverage after global placement

sta::redirect_string_begin
check_setup -verbose
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[string trim $messages] ne ""} {
  utl::error FLW 971 "check_setup reports unconstrained or unclocked parts of the design."
}
