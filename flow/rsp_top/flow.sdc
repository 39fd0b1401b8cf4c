# Flow constraints: functional mode with scan_en left free

# The flow stops on any name that matches nothing.
set scan_enable_free 1
sta::redirect_string_begin
set failed [catch {source $::env(RSP_TOP_FUNC_SDC)} message]
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
if {$failed} {
  error $message
}
if {[regexp {not found} $warnings]} {
  error "The constraints name objects that do not exist."
}
