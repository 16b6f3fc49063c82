# usage: awk -v chains=N -f scan_trace.awk CELL_MODELS... FLAT.blif
# Each chain is traced from scan_out back to scan_in and printed as
# "chain INDEX FLOPS POLARITY CLOCK FIRST LAST", polarity 1 when scan_out
# is the inverse of scan_in.

function fail(message) {
  print "error " message
  errors++
}

# the input net of a cell that passes a chain or a clock on, "" otherwise
function through(type, id, output_pin) {
  if (type ~ /^(BUF|HB|INV|CKINV)/ && output_pin == "Y")
    return pin[id, "A"]
  if (type ~ /^ICG/ && output_pin == "GCLK")
    return pin[id, "CLK"]
  return ""
}

# the clock port behind a clock pin, with "~" before it when inverted
function clock_port(net,    steps, id, type, flips) {
  flips = 0
  for (steps = 0; steps < 256; steps++) {
    if (net in primary)
      return (flips % 2 ? "~" : "") net
    if (net in alias) {
      net = alias[net]
      continue
    }
    if (net in inverted) {
      net = inverted[net]
      flips++
      continue
    }
    if (!(net in driver))
      return "undriven:" net
    id = driver[net]
    type = cell_type[id]
    if (type ~ /^(INV|CKINV)/)
      flips++
    net = through(type, id, driver_pin[net])
    if (net == "")
      return "logic:" cell_name[id]
  }
  return "loop"
}

FNR == 1 { file++ }

# cell models: output pins by cell
FILENAME !~ /\.blif$/ && $1 == "module" {
  model = $2
  sub(/\(.*/, "", model)
}
FILENAME !~ /\.blif$/ && $1 == "output" {
  name = $NF
  sub(/;$/, "", name)
  output[model, name] = 1
}

FILENAME ~ /\.blif$/ && $1 == ".inputs" {
  for (i = 2; i <= NF; i++)
    primary[$i] = 1
}
FILENAME ~ /\.blif$/ && $1 == ".outputs" {
  for (i = 2; i <= NF; i++)
    is_output[$i] = 1
}
FILENAME ~ /\.blif$/ && $1 == ".subckt" {
  cells++
  cell_type[cells] = $2
  cell_name[cells] = "#" cells
  for (i = 3; i <= NF; i++) {
    split($i, pair, "=")
    pin[cells, pair[1]] = pair[2]
    if (($2, pair[1]) in output) {
      driver[pair[2]] = cells
      driver_pin[pair[2]] = pair[1]
    }
  }
  names_pending = ""
}
FILENAME ~ /\.blif$/ && $1 == ".cname" { cell_name[cells] = $2 }

# .names A B with "1 1" is a wire, with "0 1" an inverter
FILENAME ~ /\.blif$/ && $1 == ".names" {
  names_pending = (NF == 3) ? $2 " " $3 : ""
  next
}
FILENAME ~ /\.blif$/ && names_pending != "" && NF == 2 {
  split(names_pending, ends, " ")
  if ($0 == "1 1")
    alias[ends[2]] = ends[1]
  else if ($0 == "0 1")
    inverted[ends[2]] = ends[1]
  names_pending = ""
}

END {
  if (!cells) {
    print "error no cells in the netlist"
    exit 1
  }
  for (k = 0; k < chains; k++) {
    sink = "scan_out[" k "]"
    source = "scan_in[" k "]"
    if (!(sink in is_output)) { fail("chain " k ": no port " sink); continue }
    if (!(source in primary)) { fail("chain " k ": no port " source); continue }

    net = sink
    flops = 0
    polarity = 0
    clock = ""
    first = ""
    last = ""
    broken = 0
    delete seen
    while (net != source) {
      if (net in seen) { fail("chain " k ": loop at " net); broken = 1; break }
      seen[net] = 1
      if (net in alias) { net = alias[net]; continue }
      if (net in inverted) { net = inverted[net]; polarity = 1 - polarity; continue }
      if (net in primary) { fail("chain " k ": reaches port " net " instead of " source); broken = 1; break }
      if (!(net in driver)) { fail("chain " k ": net " net " has no driver"); broken = 1; break }
      id = driver[net]
      type = cell_type[id]
      if (type ~ /^SDFH/ && driver_pin[net] == "QN") {
        flops++
        polarity = 1 - polarity
        if (last == "")
          last = cell_name[id]
        first = cell_name[id]
        port = clock_port(pin[id, "CLK"])
        if (clock == "")
          clock = port
        else if (port != clock) {
          fail("chain " k ": " cell_name[id] " is clocked from " port ", the rest of the chain from " clock)
          broken = 1
          break
        }
        net = pin[id, "SI"]
        if (net == "") { fail("chain " k ": " cell_name[id] " has no SI"); broken = 1; break }
        continue
      }
      next_net = through(type, id, driver_pin[net])
      if (type ~ /^(INV|CKINV)/)
        polarity = 1 - polarity
      if (next_net == "") {
        fail("chain " k ": net " net " is driven by " type " " cell_name[id])
        broken = 1
        break
      }
      net = next_net
    }
    if (broken)
      continue
    if (!flops) { fail("chain " k ": no scan flop between " source " and " sink); continue }
    if (clock !~ /^clk_/) { fail("chain " k ": clock is " clock); continue }
    printf "chain %d %d %d %s %s %s\n", k, flops, polarity, clock, first, last
  }
  exit errors ? 1 : 0
}
