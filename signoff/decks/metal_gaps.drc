# Spacing of M1, M2 and M3 at every edge, short edges included (ASAP7 design rule manual,
# section 3.12, table 3.12.1; its M1 rules hold for M2 and M3 too).
#
# The flow's deck drops every M1.S.1 to M3.S.1 marker that touches an edge of 36 nm or less, and
# every M1.S.2 to M3.S.2 marker that touches an edge over 36 nm, so a gap between a wire's end and
# another wire's side is judged by neither rule, however narrow. This deck measures every gap
# against the least spacing that the table allows any two edges, 18 nm (M1.S.1; M1.S.2 to M1.S.5
# ask 25 to 31 nm at short edges, and M1.S.6 20 nm at corners):
#   M1.GAP, M2.GAP, M3.GAP   two edges closer than 18 nm, whatever their lengths
# The tip rules' own figures (25, 27 and 31 nm) are not measured here.
#
# Run by signoff (decks.own) with $input, $top_cell and $report, or by hand:
#   klayout -b -r signoff/decks/metal_gaps.drc -rd input=X.gds -rd top_cell=TOP -rd report=X.lyrdb

source($input, $top_cell)
report("metal gaps at short edges", $report)
deep
threads(($threads || "1").to_i)

{ "M1" => [19, 0], "M2" => [20, 0], "M3" => [30, 0] }.each do |name, (layer, datatype)|
  input(layer, datatype).space(18.nm, euclidian).output("#{name}.GAP",
    "#{name}.GAP : two #{name} edges closer than 18 nm, short edges included (#{name}.S.1 to #{name}.S.6)")
end
