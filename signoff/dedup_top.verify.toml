# COVERAGE AND MUTANTS
[[coverage.exclude]]
module = "mbist_march"
text = ["default: begin"]
reason = "The controller's clock gate is open only in reset, at a start and while the controller is busy, so no functional clock edge finds it idle. Only scan_en, which opens every gate for shift, reaches this branch."

# SURVIVORS
# These change nothing that the ports can show within a run:
# - top_bist.sv, quiet == 14 instead of 15: BIST starts one cycle earlier,
#   still about ten cycles clear of the eight quiet cycles a select change needs.
# - top_counter.sv, low_full held in reset: PAGE_COUNT goes wrong only after
#   65,536 good pages, over 33 million cycles of ingest.
# - top_request_track.sv, store request flag toggling: delays a store by a
#   cycle at most, and the lane drops its request long before the top is idle.
# - top_mark_forward.sv, beat_lane reset value: the bits shift out within five
#   cycles of the reset, and the chunker's first mark after it comes only with
#   the last beat of a page or of a chunk of at least 1 KiB.
# - sha_engine.sv, piece stop compare stuck: writes block bytes past the fill,
#   which later data or padding pieces overwrite before the block is hashed.
# - lane_staging.sv, even_data loaded on odd beats too: the write of that beat
#   has already taken the even one.
