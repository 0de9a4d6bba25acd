# Top cells kept as written

# Keep the test clock cells
# The floorplan step removes the buffers of synthesis, and these buffers
# carry the shift phases' clock definitions.
set_dont_touch [get_cells {u_test_clocks.u_phase*}]
puts "top_keep: [llength [get_cells {u_test_clocks.u_phase*}]] test clock cells kept"
