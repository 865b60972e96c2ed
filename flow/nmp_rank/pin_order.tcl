# Partition pin order

# List a bus bit by bit, lowest bit first
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# South edge, west to east: DFI commands, then read data
# The commands sit under the scheduler on the west side, and the read
# data under the return buffer.
set dfi_command {}
foreach phase {0 1 2 3} {
  lappend dfi_command dfi_cs_p$phase
  lappend dfi_command {*}[bus dfi_address_p$phase 14]
  lappend dfi_command dfi_rddata_en_p$phase
}
lappend dfi_command dfi_init_start dfi_init_complete
lappend dfi_command dfi_ctrlupd_req dfi_ctrlupd_ack dfi_phyupd_req dfi_phyupd_ack

set dfi_read {}
foreach word {0 1 2 3} {
  lappend dfi_read dfi_rddata_valid_w$word
  lappend dfi_read {*}[bus dfi_rddata_w$word 64]
}

# North edge, west to east: index packets over the index queue, clock,
# reset and configuration, partial sums over the lanes, then status
set north [list ix_valid ix_ready {*}[bus ix_data 64] clk rst_n]
lappend north {*}[bus cfg_row_bursts 4] {*}[bus cfg_t_rcd 6] {*}[bus cfg_t_rp 6]
lappend north {*}[bus cfg_t_ras 7] {*}[bus cfg_t_rtp 6] {*}[bus cfg_t_ccd_s 4]
lappend north {*}[bus cfg_t_ccd_l 4] {*}[bus cfg_t_rrd_s 4] {*}[bus cfg_t_rrd_l 4]
lappend north {*}[bus cfg_t_faw 6] {*}[bus cfg_t_rl 6] {*}[bus cfg_t_rden 6]
lappend north {*}[bus cfg_t_rfc 10] {*}[bus cfg_t_refi 13]
lappend north ps_pull_valid {*}[bus ps_pull_bag 4] ps_release_valid {*}[bus ps_release_bag 4]
lappend north {*}[bus ps_done 16] {*}[bus ps_empty 16]
lappend north ps_ready ps_valid ps_last {*}[bus ps_data 256]
lappend north st_idle {*}[bus st_dropped 16] scan_en test_mode

# Scan pairs, spread along the north edge
# Chain k is stitched through the k-th sixteenth of the flops from the
# west, so its pair sits over that slice and both scan paths stay short.
set step [expr {[llength $north] / 16.0}]
for {set chain 15} {$chain >= 0} {incr chain -1} {
  set north [linsert $north [expr {int(($chain + 0.5) * $step)}] "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
