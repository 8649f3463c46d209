# Variables from klayout -rd: input, top_cell, report, thr, margin (the share
# of each limit above which a ratio is listed)
source($input, $top_cell)
deep
threads(($thr || "4").to_i)

# LAYERS
# Pin shapes count as metal. The probes are small squares that the script
# draws inside each input pin: 250/0 on li1 for cells, 250/N on metal N for
# the macros' pins.
diff = input(65, 20)
poly = input(66, 20)
licon = input(66, 44)
mcon = input(67, 44)
gate = poly & diff
source_drain = diff - poly

metals = [
  ["li1", input(67, 20) + input(67, 16), nil, 0.1, [[0, 75], [0.0125, 75], [0.0225, 85.125], [22.5, 10200]]],
  ["met1", input(68, 20) + input(68, 16), mcon, 0.35, nil],
  ["met2", input(69, 20) + input(69, 16), input(68, 44), 0.35, nil],
  ["met3", input(70, 20) + input(70, 16), input(69, 44), 0.8, nil],
  ["met4", input(71, 20) + input(71, 16), input(70, 44), 0.8, nil],
  ["met5", input(72, 20) + input(72, 16), input(71, 44), 1.2, nil]
]
metal_pwl = [[0, 400], [0.0125, 400], [0.0225, 2609], [22.5, 11600]]
probes = [input(250, 0), input(250, 1), input(250, 2), input(250, 3), input(250, 4), input(250, 5)]

# Technology LEF's ANTENNADIFFSIDEAREARATIO as an expression of the joined
# diffusion area, held at its last value beyond the table
def pwl_expression(points)
  text = points[-1][1].to_s
  points.each_cons(2).reverse_each do |(x0, y0), (x1, y1)|
    slope = (y1 - y0) / (x1 - x0)
    text = "(area(d) <= #{x1} ? #{y0} + (area(d) - #{x0}) * #{slope} : #{text})"
  end
  text
end

# PARTIAL ANTENNA RATIO, ONE METAL AT A TIME
# Each metal is joined to what lies below it before its ratio is taken, so a
# driver or diode counts only from the metal that joins it.
connect(gate, poly)
connect(poly, licon)
connect(source_drain, licon)

File.open($report, "w") do |out|
  previous = nil
  metals.each_with_index do |(name, metal, cut, thickness, pwl), index|
    if cut
      connect(previous, cut)
      connect(cut, metal)
    else
      connect(licon, metal)
    end
    connect(probes[index], metal)
    previous = metal

    limit = pwl_expression(pwl || metal_pwl)
    probes.each_with_index do |probe, probe_layer|
      next if probe_layer > index
      result = evaluate_nets(probe, { "g" => gate, "m" => metal, "d" => source_drain },
        "put('ratio', area(g) > 0 ? perimeter(m) * #{thickness} / area(g) : 0); put('limit', #{limit}); " +
        "put('gate', area(g)); put('diffusion', area(d))")
      over = result.selected_if("value('ratio') > #{$margin.to_f} * value('limit')")
      over.data.each do |polygon|
        box = polygon.bbox
        properties = polygon.properties
        out.puts format("%s %.3f %.3f %.1f %.1f %.4f %.4f", name, box.center.x * dbu, box.center.y * dbu,
                        properties["ratio"], properties["limit"], properties["gate"], properties["diffusion"])
      end
    end
  end
  out.puts "done"
end
