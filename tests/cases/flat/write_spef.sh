#!/usr/bin/env bash
# Usage: tests/cases/flat/write_spef.sh
# Writes the SPEF of each level of the tiny design: one node, 0.6 fF and 20 ohm to every pin.
set -eu
cd "$(dirname "$0")"

# Header of a SPEF for one design
header() {
  cat <<EOF
*SPEF "IEEE 1481-1998"
*DESIGN "$1"
*DATE "0"
*VENDOR "none"
*PROGRAM "tests/cases/flat/write_spef.sh"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

EOF
}

# One net: its name, then its driver and loads as PORT:DIRECTION or INSTANCE:PIN:DIRECTION
net() {
  local name=$1 driver=$2
  shift 2
  echo "*D_NET $name 0.6"
  echo "*CONN"
  for end in "$driver" "$@"; do
    case $end in
      *:*:*) echo "*I ${end%:*} ${end##*:}" ;;
      *) echo "*P ${end%:*} ${end##*:}" ;;
    esac
  done
  echo "*CAP"
  echo "1 $name:1 0.6"
  echo "*RES"
  echo "1 ${driver%:*} $name:1 0.02"
  local index=1
  for end in "$@"; do
    index=$((index + 1))
    echo "$index $name:1 ${end%:*} 0.02"
  done
  echo "*END"
  echo
}

# PARTITIONS
for level in fls_port fls_switch; do
  {
    header $level
    printf '*PORTS\nclk I\nd I\nq O\n\n'
    net clk clk:I r0:CLK:I r1:CLK:I
    net d d:I r0:D:I
    net n1 r0:QN:O i0:A:I
    net n2 i0:Y:O r1:D:I
    net q_n r1:QN:O i1:A:I
    net q i1:Y:O q:O
  } > $level.spef
done

# TOP
{
  header fls_top
  printf '*PORTS\nfab_clk I\nscan_clk I\ntest_mode I\nphy0_rx_flit I\nphy0_tx_flit O\n\n'
  net fab_clk fab_clk:I mux_or:A1:I
  net scan_clk scan_clk:I mux_and:A:I
  net test_mode test_mode:I mux_inv:A:I mux_and:B:I
  net test_mode_n mux_inv:Y:O mux_or:A2:I
  net scan_pick mux_and:Y:O mux_or:B:I
  net clk mux_or:Y:O rx_reg:CLK:I u_port0:clk:I u_port1:clk:I u_port2:clk:I u_port3:clk:I u_switch:clk:I tx_reg:CLK:I
  net phy0_rx_flit phy0_rx_flit:I rx_reg:D:I
  net rx_q rx_reg:QN:O u_port0:d:I
  net port0_q u_port0:q:O u_port1:d:I
  net port1_q u_port1:q:O u_port2:d:I
  net port2_q u_port2:q:O u_port3:d:I
  net port3_q u_port3:q:O u_switch:d:I
  net switch_q u_switch:q:O tx_reg:D:I
  net phy0_tx_flit tx_reg:QN:O phy0_tx_flit:O
} > fls_top.spef
