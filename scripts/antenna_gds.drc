# process antenna check of a final GDS, the cells', SRAMs' and partitions' own
# layout included, against the specification's limits (Specification, Antennas)
#
# on layer L a structure is what joins a gate through poly, licon, li1, mcon,
# met1, via and so on up to L, nothing above. its ratio is the perimeter of its
# L shapes times the thickness of L (the cut area on a cut layer) over its gate
# area, and its limit is the layer's PWL at the diffusion area that the same
# structure joins. markers are the gates of each structure over its limit.
#
# approximations: the PWL is exact up to 22.5 um2 of diffusion and follows its
# last segment beyond, as the router's checker does. a gate is poly over diff
# outside hvi, so thick-oxide gates are not checked. every diff not under poly
# that licon joins counts as diffusion, whatever its doping, and a poly
# resistor counts as a conductor. the side area is the merged outline's
# perimeter times the thickness, ends of wires included.

[$input, $topcell, $report, $threads].zip(%w[input topcell report threads]).each do |value, name|
  (value && value != "") || raise("missing -rd #{name}")
end

# structures over this fraction of the limit are reported, 1 unless given
$fraction = Float($fraction || "1")
($fraction >= 0 && $fraction <= 1) || raise("fraction #{$fraction} is not within 0 to 1")

source($input, $topcell)
report("process antenna, GDS #{File.basename($input)}", $report)
deep
threads($threads.to_i)
verbose(true)

# drawing layers
diff = input(65, 20)
poly = input(66, 20)
licon = input(66, 44)
li1 = input(67, 20)
mcon = input(67, 44)
met1 = input(68, 20)
via = input(68, 44)
met2 = input(69, 20)
via2 = input(69, 44)
met3 = input(70, 20)
via3 = input(70, 44)
met4 = input(71, 20)
via4 = input(71, 44)
met5 = input(72, 20)
hvi = input(75, 20)

gate = (poly & diff) - hvi
source_drain = diff - poly

# PWL points (diffusion um2, ratio)
SIDE_LI1 = [[0.0, 75.0], [0.0125, 75.0], [0.0225, 85.125], [22.5, 10200.0]]
SIDE_METAL = [[0.0, 400.0], [0.0125, 400.0], [0.0225, 2609.0], [22.5, 11600.0]]
CUT_MCON = [[0.0, 3.0], [0.0125, 3.0], [0.0225, 3.405], [22.5, 408.0]]
CUT_VIA = [[0.0, 6.0], [0.0125, 6.0], [0.0225, 6.81], [22.5, 816.0]]

def limit_expression(points)
  segments = points.each_cons(2).map do |(x1, y1), (x2, y2)|
    [x2, "#{y1} + (d - #{x1}) * #{(y2 - y1) / (x2 - x1)}"]
  end
  last = segments.pop[1]
  segments.reverse.inject(last) { |rest, (x2, value)| "(d < #{x2} ? #{value} : #{rest})" }
end

# the properties carry the figures into the report for the summary step
def structure_check(layer, material, measure, points, diffusion, gate)
  expression = [
    "var g = area",
    "var d = area(D)",
    "var a = #{measure}",
    "var r = g > 0 ? a / g : 0",
    "var l = #{limit_expression(points)}",
    "put('ratio', r)",
    "put('limit', l)",
    "put('gate_area', g)",
    "put('antenna_area', a)",
    "put('diffusion_area', d)",
    "put('net', net.expanded_name)",
    "skip(g <= 0 || r <= l * #{$fraction})",
  ].join("; ")
  evaluate_nets(gate, { "M" => material, "D" => diffusion }, expression)
    .flatten.output(layer, "#{layer}: ratio over the specification's limit")
end

# li1 and mcon
connect(gate, poly)
connect(poly, licon)
connect(source_drain, licon)
connect(licon, li1)
connect(li1, mcon)
structure_check("li1", li1, "perimeter(M) * 0.1", SIDE_LI1, source_drain, gate)
structure_check("mcon", mcon, "area(M)", CUT_MCON, source_drain, gate)

# met1 to met5, each with the cut above it; a cut hangs on the metal below
# until the next metal is joined, so it does not change the structure
[
  [mcon, met1, 0.35, via, "via"],
  [via, met2, 0.35, via2, "via2"],
  [via2, met3, 0.8, via3, "via3"],
  [via3, met4, 0.8, via4, "via4"],
  [via4, met5, 1.2, nil, nil],
].each_with_index do |(below, metal, thickness, cut, cut_name), index|
  name = "met#{index + 1}"
  connect(below, metal)
  connect(metal, cut) if cut
  structure_check(name, metal, "perimeter(M) * #{thickness}", SIDE_METAL, source_drain, gate)
  structure_check(cut_name, cut, "area(M)", CUT_VIA, source_drain, gate) if cut
end
