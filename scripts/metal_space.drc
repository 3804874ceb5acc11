# ==============================================================================
# metal_space.drc
# Spacing of M1, M2 and M3 by edge length, over the whole layout
# ==============================================================================
# The design rule manual of the ASAP7 kit (its M1 to M3 rules, which hold
# for M2 and M3 too) sets the spacing of M1 to M3 by the widths of the two
# facing edges: side to side 18 nm when both are over 36 nm (Mx.S.1), tip to
# side 25 nm when one is 36 nm or less and the other over 36 nm (Mx.S.2),
# tip to tip 27 nm when both are 24 to 36 nm (Mx.S.3), and 31 nm when both
# are under 24 nm or one is under 24 nm and the other 24 to 36 nm (Mx.S.4
# and Mx.S.5). The flow's KLayout deck drops each marker that touches an
# edge of another width class, so a gap between a long edge and a short
# one is judged by none of those rules, and sign-off runs that deck on
# sampled windows of a large die. This deck measures such gaps on every
# shape of the layout:
#
#   Mx.S.min   any two edges closer than 18 nm, the least spacing of any
#              rule, whatever their lengths (Euclidean, corners included)
#   Mx.S.1     both edges over 36 nm, under 18 nm (projection)
#   Mx.S.2     a tip of 36 nm or less facing an edge over 36 nm, under 25 nm
#   Mx.S.3     two tips of 24 to 36 nm, under 27 nm
#   Mx.S.4-5   a tip under 24 nm facing a tip of 36 nm or less, under 31 nm
#
# The manual draws the short edges of Mx.S.2 to Mx.S.5 as tips, the ends
# of lines, so a short edge counts as a tip only where both its corners are
# convex; a short edge with a concave corner, such as the step where a via
# pad stands out of a pin, is held to the 18 nm of Mx.S.min alone. An edge
# of exactly 24 nm counts as 24 to 36 nm, as the manual writes. Edges are
# those of the merged shapes of one layer. The corner-to-corner rule
# (Mx.S.6, 20 nm) is not measured here.
#
# Run:  klayout -b -r scripts/metal_space.drc -rd input=GDS -rd top_cell=TOP \
#               -rd report=OUT.lyrdb [-rd threads=N] [-rd layers=M1,M2,M3]
# Sign-off runs it on the whole GDS of each level as its own deck ([decks]
# own in the sign-off configurations); scripts/metal_space.py runs it alone
# and counts the markers of each rule.
# ==============================================================================

raise "metal_space.drc: input is not set" unless $input
raise "metal_space.drc: report is not set" unless $report

if $top_cell && !$top_cell.empty?
  source($input, $top_cell)
else
  source($input)
end
report("Metal spacing by edge length", $report)

deep
threads(($threads || "8").to_i)
verbose(false)

LAYERS = { "M1" => 19, "M2" => 20, "M3" => 30 }
wanted = ($layers || "M1,M2,M3").split(",").map(&:strip)
wanted.each do |name|
  raise "metal_space.drc: unknown layer #{name}" unless LAYERS[name]
end

wanted.each do |name|
  m = input(LAYERS[name], 0)
  e = m.edges

  # A tip is an edge whose two corners are both convex, the end of a line.
  # An edge with a concave corner (a step or a jog) is no tip, and is held
  # to the least spacing alone (Mx.S.min).
  tips  = m.edges(convex)
  long  = e.with_length(36.nm, nil).without_length(36.nm)        # over 36 nm
  mid   = tips.with_length(24.nm, 36.nm) + tips.with_length(36.nm)  # tips of 24 to 36 nm
  short = tips.with_length(0, 24.nm)                             # tips under 24 nm

  e.space(18.nm, euclidian).output("#{name}.S.min",
    "#{name}: two edges closer than 18 nm, whatever their lengths")
  long.space(18.nm, projection).output("#{name}.S.1",
    "#{name}.S.1: side to side, both edges over 36 nm, closer than 18 nm")
  long.separation(mid + short, 25.nm, projection).output("#{name}.S.2",
    "#{name}.S.2: tip to side, a tip of 36 nm or less and an edge over 36 nm, closer than 25 nm")
  mid.space(27.nm, projection).output("#{name}.S.3",
    "#{name}.S.3: tip to tip, both tips 24 to 36 nm, closer than 27 nm")
  (short.space(31.nm, projection) + short.separation(mid, 31.nm, projection)).output("#{name}.S.4-5",
    "#{name}.S.4-5: tip to tip, a tip under 24 nm and one of 36 nm or less, closer than 31 nm")
end
