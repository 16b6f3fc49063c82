# Copies a netlist, renaming each instance whose name is also a net of its
# module. Verilog gives nets and instances one name space per module, so
# Icarus and Yosys reject such a netlist. Connectivity is unchanged.
# Usage: awk -f netlist_copy.awk NETLIST NETLIST > COPY (the file twice)

function declared(line,    text, count, i, parts) {
  text = line
  sub(/^[ \t]*(wire|input|output|inout|reg)[ \t]+/, "", text)
  sub(/^(signed[ \t]+)?\[[^]]*\][ \t]*/, "", text)
  sub(/;[ \t]*$/, "", text)
  count = split(text, parts, /[ \t]*,[ \t]*/)
  for (i = 1; i <= count; i++) {
    gsub(/^[ \t]+|[ \t]+$/, "", parts[i])
    if (parts[i] != "")
      nets[module, parts[i]] = 1
  }
}

FNR == 1 { pass++ }

$1 == "module" {
  module = $2
  sub(/\(.*/, "", module)
}

pass == 1 && /^[ \t]*(wire|input|output|inout|reg)[ \t]/ { declared($0) }

pass == 2 {
  if ($1 !~ /^(module|endmodule|wire|input|output|inout|reg|assign|always|initial|parameter|localparam|\/\/)$/ &&
      NF >= 3 && ((module, $2) in nets) && $3 ~ /^\(/) {
    name = $2
    renamed = name "_cell"
    while ((module, renamed) in nets)
      renamed = renamed "_"
    position = index($0, $1) + length($1)
    position += index(substr($0, position), name) - 1
    $0 = substr($0, 1, position - 1) renamed substr($0, position + length(name))
    collisions++
  }
  print
}

END { print collisions + 0 > "/dev/stderr" }
