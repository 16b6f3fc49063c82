# Prints the hierarchical path and type of every fakeram7 macro under a top
# module, one "type path" line each, the path to its word array as Verilog
# names from the top.
# Usage: awk -v top=MODULE -f sram_paths.awk NETLIST...

function element(name) {
  return (name ~ /^\\/) ? name " " : name
}

function walk(module, path,    count, i, parts) {
  count = split(children[module], parts, "\034")
  for (i = 1; i < count; i += 2) {
    if (parts[i] ~ /^fakeram7_/)
      print parts[i], path "." element(parts[i + 1]) ".mem"
    else if (parts[i] in defined)
      walk(parts[i], path "." element(parts[i + 1]))
  }
}

$1 == "module" {
  module = $2
  sub(/\(.*/, "", module)
  defined[module] = 1
  next
}

NF >= 3 && $3 ~ /^\(/ && $1 !~ /^(wire|input|output|inout|reg|assign|always|initial|parameter|localparam|\(\*|\/\/)$/ {
  children[module] = children[module] $1 "\034" $2 "\034"
}

END {
  if (!(top in defined)) {
    print "error no module " top
    exit 1
  }
  walk(top, "dut")
}
