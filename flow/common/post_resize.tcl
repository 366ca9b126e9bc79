# Setup repair before legalization, so that placed timing is judged after sizing.
estimate_parasitics -placement
repair_timing_helper -setup
global_connect
