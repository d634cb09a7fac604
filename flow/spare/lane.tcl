# groups beside the elastic buffer, the tracker, the impairment engine and the
# encoder: name, prefixes of the unit's cell names, cells by kind
set group {dff 6 inv 8 buf 3 nand2 6 nor2 6 and2 4 or2 4 aoi21 4 oai21 4 xor2 3}
set spare_units [list \
  elastic {u_elastic.} $group \
  tracker {u_tracker.} $group \
  impair {u_impair.} $group \
  encoder {u_encoder.} $group]

# a leaf takes a spare flip-flop while it has fewer sinks than this, the
# largest leaf that the tree builder made
set spare_leaf_sinks 50
