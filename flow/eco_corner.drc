# M2 and M3 corner-to-corner spacing, rules M2.S.6 and M3.S.6 of the kit's design rule manual (20 nm between
# the corners of two shapes that do not run along each other), which the detailed router does not keep against
# the held wiring of the ECO's routing sessions. Reads a DEF with the stream's technology file (its LEFs),
# checks the whole layout in tiles, and writes one line for each marker: the rule, its box in um, and the nets
# whose shapes on that layer touch it.
#   klayout -b -r flow/eco_corner.drc -rd tech_file=LYT -rd def=DEF -rd markers=OUT -rd threads=N
tech = RBA::Technology::new
tech.load($tech_file)
options = tech.load_layout_options
options.lefdef_config.net_property_name = "net"
layout = RBA::Layout::new
layout.read($def, options)
top = layout.top_cell

source(layout, top)
tiles(20.um)
tile_borders(0.2.um)
threads(($threads || "4").to_i)
count = 0
File.open($markers, "w") do |file|
  [[20, "M2"], [30, "M3"]].each do |number, name|
    layer = input(number, 0)
    long = layer.space(20.nm, projection).polygons.interacting(layer.edges.with_length(36.nm..100.mm))
    markers = layer.space(20.nm, euclidian).polygons.not_interacting(long)
    index = layout.find_layer(number, 0)
    reach = (0.005 / layout.dbu).round
    markers.data.each do |polygon|
      box = polygon.bbox
      nets = []
      shapes = top.begin_shapes_rec_overlapping(index, box.enlarged(reach, reach))
      while !shapes.at_end?
        net = shapes.shape.property("net")
        if net.nil? && !shapes.path.empty?
          net = shapes.path[0].inst.property("net")
        end
        nets << net.to_s if net
        shapes.next
      end
      file.puts(["#{name}.S.6", box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu,
        box.top * layout.dbu, *nets.uniq.sort].join(" "))
      count += 1
    end
  end
end
puts "eco corner check: #{count} M2.S.6 and M3.S.6 markers"
