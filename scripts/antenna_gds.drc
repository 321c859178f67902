# ---------------------------------------------------------------------------
# antenna_gds.drc  --  antenna ratios on the drawn layout, macros included
# ---------------------------------------------------------------------------
# Run as: klayout -b -r scripts/antenna_gds.drc -rd gds=FILE -rd top=NAME
#         -rd report=FILE [-rd threads=N] [-rd near=FRACTION]
#         [-rd list=1: also a 'measured' line for each net over NEAR]
#
# check_antennas judges the routed database by the gate and diffusion areas
# that the LEF views state, and sees no metal or gate inside a macro. This
# check reads the GDS, where every cell and SRAM is drawn, and follows the
# process order: the nets are extracted again for each layer from the
# layers up to it, so a gate, a driver's diffusion or a diode counts on a
# layer only once a metal at or below it joins them.
#
# For each layer of the technology LEF's antenna rules it writes one line
# for each gate net whose ratio is over the LEF's piece-wise linear limit:
#   metal (li1, met1 to met5): side area (perimeter times the LEF's
#     thickness) of the layer on the net, over the net's gate area;
#   cut (mcon, via to via4): cut area on the net over the gate area;
# both against the PWL of the diffusion area that the net holds at that
# layer. Each line gives a gate polygon of the net (its box, in um) for
# naming by scripts/antenna_gds_names.tcl.
#
# Report lines:
#   violation LAYER ratio R limit L gate_um2 G diff_um2 D area_um2 A box X0 Y0 X1 Y1
#   layer LAYER nets N worst W (largest ratio over limit, of nets over NEAR)
#   ANTENNA GDS PASS | ANTENNA GDS FAIL: N nets over on K layers

$gds or raise "antenna_gds: no gds given (-rd gds=FILE)"
$top or raise "antenna_gds: no top cell given (-rd top=NAME)"
$report or raise "antenna_gds: no report given (-rd report=FILE)"
File.exist?($gds) or raise "antenna_gds: no layout #{$gds}"

source($gds, $top)
# Flat: net extraction on this design's flat routing took over 20 minutes
# a layer in deep mode and under one in flat mode.
flat
threads(($threads || 4).to_i)
# Nets over this fraction of their limit are measured, to give each
# layer's worst; only those over the limit are violations.
$near = ($near || 0.5).to_f
verbose(false)

# sky130 GDS layers (drawing datatype 20, vias and contacts 44)
diff  = input(65, 20)
poly  = input(66, 20)
licon = input(66, 44)
drawn = {
  "li1"  => input(67, 20), "mcon" => input(67, 44),
  "met1" => input(68, 20), "via"  => input(68, 44),
  "met2" => input(69, 20), "via2" => input(69, 44),
  "met3" => input(70, 20), "via3" => input(70, 44),
  "met4" => input(71, 20), "via4" => input(71, 44),
  "met5" => input(72, 20)
}
# The hand-off's ports are drawn on the pin datatype only.
pins = { "li1" => input(67, 16), "met1" => input(68, 16), "met2" => input(69, 16),
         "met3" => input(70, 16), "met4" => input(71, 16), "met5" => input(72, 16) }

gate  = poly & diff
sdiff = diff - poly
[gate, sdiff].each { |l| l.count > 0 or raise "antenna_gds: no gates or diffusion read from #{$gds}" }

# Technology LEF (sky130_fd_sc_hd nom): ANTENNADIFFSIDEAREARATIO for the
# metals with their THICKNESS, ANTENNADIFFAREARATIO for the cuts.
rules = [
  # [layer, kind, thickness, PWL points]
  ["li1",  "side", 0.1,  [[0, 75], [0.0125, 75], [0.0225, 85.125], [22.5, 10200]]],
  ["mcon", "cut",  nil,  [[0, 3], [0.0125, 3], [0.0225, 3.405], [22.5, 408]]],
  ["met1", "side", 0.35, [[0, 400], [0.0125, 400], [0.0225, 2609], [22.5, 11600]]],
  ["via",  "cut",  nil,  [[0, 6], [0.0125, 6], [0.0225, 6.81], [22.5, 816]]],
  ["met2", "side", 0.35, [[0, 400], [0.0125, 400], [0.0225, 2609], [22.5, 11600]]],
  ["via2", "cut",  nil,  [[0, 6], [0.0125, 6], [0.0225, 6.81], [22.5, 816]]],
  ["met3", "side", 0.8,  [[0, 400], [0.0125, 400], [0.0225, 2609], [22.5, 11600]]],
  ["via3", "cut",  nil,  [[0, 6], [0.0125, 6], [0.0225, 6.81], [22.5, 816]]],
  ["met4", "side", 0.8,  [[0, 400], [0.0125, 400], [0.0225, 2609], [22.5, 11600]]],
  ["via4", "cut",  nil,  [[0, 6], [0.0125, 6], [0.0225, 6.81], [22.5, 816]]],
  ["met5", "side", 1.2,  [[0, 400], [0.0125, 400], [0.0225, 2609], [22.5, 11600]]]
]

# The PWL as a KLayout expression of the diffusion area d: flat below the
# first point and beyond the last.
def pwl_expression(points)
  (x0, y0) = points.first
  text = "#{points.last[1]}"
  (points.size - 1).downto(1) do |i|
    (xa, ya), (xb, yb) = points[i - 1], points[i]
    slope = (yb - ya) / (xb - xa).to_f
    text = "(d <= #{xb} ? #{ya} + (d - #{xa}) * #{slope} : #{text})"
  end
  "(d <= #{x0} ? #{y0} : #{text})"
end

# Process order: gates and diffusion up to li1, then each cut and metal,
# joined one at a time below.

out = File.open($report, "w")
out.puts "# antenna_gds: #{$gds} (#{$top}), metal side area and cut area over gate area"
out.puts "# against the technology LEF's PWL of the joined diffusion area"
total = 0
failing_layers = 0
# -rd layers=a,b,... judges only those layers (the connectivity still
# follows every layer below each), so that layers can run in processes of
# their own. Only the layers up to the highest one judged are read.
names = rules.map { |rule| rule[0] }
wanted = $layers ? $layers.split(",") : names
unknown = wanted - names
unknown.empty? or raise "antenna_gds: unknown layers #{unknown.join(' ')}"
last = wanted.map { |name| names.index(name) }.max
layers = {}
names[0..last].each do |name|
  layer = pins[name] ? (drawn[name] | pins[name]) : drawn[name].merged
  layer.count > 0 or raise "antenna_gds: no shapes on #{name} in #{$gds}"
  layers[name] = layer
end
connect(gate, poly)
connect(poly, licon)
connect(sdiff, licon)
connect(licon, layers["li1"])
below = "li1"
rules[0..last].each do |name, kind, thickness, points|
  connect(layers[below], layers[name]) if name != "li1"
  below = name
  next unless wanted.include?(name)
  area_expr = kind == "side" ? "perimeter(M) * #{thickness}" : "area(M)"
  expression = "var d = area(D); var a = #{area_expr}; var r = a / area; " +
               "var lim = #{pwl_expression(points)}; " +
               "put('r', r); put('lim', lim); put('gate', area); put('diff', d); put('area', a); skip(r <= lim * near)"
  result = evaluate_nets(gate, { "M" => layers[name], "D" => sdiff }, expression, { "near" => $near })
  # A net's gate shapes come out as one or more polygons with the same
  # figures: one line for each net, with its first polygon's box.
  nets = {}
  result.data.each do |polygon|
    values = polygon.properties
    keys = ["r", "lim", "gate", "diff", "area"]
    keys.each { |k| values.key?(k) or raise "antenna_gds: #{name}: a result without property #{k}" }
    key = keys.map { |k| values[k] }
    nets[key] ||= polygon.bbox
  end
  count = 0
  worst = 0.0
  nets.each do |values, box|
    worst = [worst, values[0] / values[1]].max
    if values[0] <= values[1]
      out.puts format("measured  %-5s ratio %.1f limit %.1f gate_um2 %.4f diff_um2 %.4f area_um2 %.3f box %.3f %.3f %.3f %.3f",
                      name, *values, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu) if $list
      next
    end
    out.puts format("violation %-5s ratio %.1f limit %.1f gate_um2 %.4f diff_um2 %.4f area_um2 %.3f box %.3f %.3f %.3f %.3f",
                    name, *values, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
    count += 1
  end
  nets = count
  out.puts format("layer %s nets %d worst %s", name, nets, nets.zero? && worst.zero? ? "under #{$near} of its limit" : format("%.3f of its limit", worst))
  total += nets
  failing_layers += 1 if nets > 0
  out.flush
end
if total == 0
  out.puts "ANTENNA GDS PASS"
else
  out.puts "ANTENNA GDS FAIL: #{total} nets over on #{failing_layers} layers"
end
out.close
