# Adds 0.1 ns to the setup tables of one input of a Liberty view
BEGIN { target = "pin(\"phy_rx_valid\")" }
index($0, "pin(") { inside = index($0, target) > 0; setup = 0 }
inside && /timing_type : setup_rising/ { setup = 1 }
inside && /timing_type : hold_rising/ { setup = 0 }
setup && /values\(/ { table = 1 }
table {
    line = $0
    out = ""
    while (match(line, /-?[0-9]+\.[0-9]+/)) {
        out = out substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) + 0.1)
        line = substr(line, RSTART + RLENGTH)
    }
    $0 = out line
    if (index($0, ");")) table = 0
}
{ print }
