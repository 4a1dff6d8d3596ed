# Deep XOR of every layer of two GDS files, counting the polygons that differ
# Run as: klayout -b -r xor.drc -rd a=FIRST.gds -rd b=SECOND.gds; layers are those of FIRST.
deep
threads(8)
a = source($a)
b = layout($b)
total = 0
layers.each do |l|
  x = a.input(l) ^ b.input(l)
  n = x.count
  total += n
  puts "#{l}: #{n}" if n > 0
end
puts "XOR polygons total #{total}"
