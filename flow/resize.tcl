# Setup repair at the slow corner, after the design repair
repair_timing_helper -setup
