# Global route check

# Stop before detailed routing unless the global route has nearly met timing
# The global route itself stops on overflow. The repair on the routed design closes a setup miss of
# a few tens of picoseconds, and a larger one must be mended ahead of routing.
set setup_floor -0.05
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
puts [format "Global route: worst setup slack %.3f ns, worst hold slack %.3f ns" $worst_setup $worst_hold]
if { $worst_setup < $setup_floor || $worst_hold < 0 } {
  utl::error FLW 950 [format "The global route misses timing (setup %.3f ns, hold %.3f ns); detailed routing would not converge." \
    $worst_setup $worst_hold]
}
