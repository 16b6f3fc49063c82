# Writes a broken copy of a flat netlist as OpenROAD writes it (one module,
# one pin a line). Usage: awk -v fault=F -f break_netlist.awk NETLIST NETLIST
#   swap_si       the first and last scan flops trade their SI nets
#   scan_enable   the middle scan flop's SE is tied low
#   reset:PORT    the flop behind output PORT loses its reset, its D taken
#                 from its own QN, so it keeps whatever it powered up with

function pin_net(text, name,    rest) {
  if (!match(text, "\\." name "\\("))
    return ""
  rest = substr(text, RSTART + RLENGTH)
  sub(/\).*/, "", rest)
  return rest
}

FNR == 1 { pass++ }

# pass 1: instances, their pins and the lines that hold them
pass == 1 && /^ [A-Za-z]/ && $3 ~ /^\(/ {
  cells++
  type[cells] = $1
  name[cells] = $2
}
pass == 1 && /\.[A-Za-z0-9_]+\(/ && cells {
  line = $0
  while (match(line, /\.[A-Za-z0-9_]+\([^)]*\)/)) {
    text = substr(line, RSTART, RLENGTH)
    pin = substr(text, 2)
    sub(/\(.*/, "", pin)
    net = pin_net(text, pin)
    where[cells, pin] = FNR
    value[cells, pin] = net
    if (pin == "Y" || pin == "QN")
      driver[net] = cells
    if (type[cells] ~ /^SDFH/ && pin == "SI")
      scan[++flops] = cells
    line = substr(line, RSTART + RLENGTH)
  }
}

pass == 2 && FNR == 1 {
  if (fault == "swap_si") {
    a = scan[1]
    b = scan[flops]
    edit[where[a, "SI"]] = "SI:" value[b, "SI"]
    edit[where[b, "SI"]] = "SI:" value[a, "SI"]
    print "break_netlist: " name[a] " and " name[b] " trade SI" > "/dev/stderr"
  } else if (fault == "scan_enable") {
    a = scan[int(flops / 2)]
    edit[where[a, "SE"]] = "SE:1'b0"
    print "break_netlist: SE of " name[a] " tied low" > "/dev/stderr"
  } else if (fault ~ /^reset:/) {
    net = substr(fault, 7)
    for (steps = 0; steps < 16 && (net in driver); steps++) {
      a = driver[net]
      if (type[a] ~ /DFF|SDF/)
        break
      net = value[a, "A"]
    }
    if (!(net in driver) || type[a] !~ /DFF|SDF/) {
      print "break_netlist: no flop behind " substr(fault, 7) > "/dev/stderr"
      exit 1
    }
    edit[where[a, "D"]] = "D:" net
    print "break_netlist: " name[a] " behind " substr(fault, 7) " loses its reset" > "/dev/stderr"
  } else {
    print "break_netlist: unknown fault " fault > "/dev/stderr"
    exit 1
  }
}

pass == 2 {
  if (FNR in edit) {
    split(edit[FNR], change, ":")
    sub("\\." change[1] "\\([^)]*\\)", "." change[1] "(" change[2] ")")
  }
  print
}
