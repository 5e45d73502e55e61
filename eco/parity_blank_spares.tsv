# ----------------------------------------------------------------------------
# parity_blank_spares.tsv : spare cells of the parity blanking change
# ----------------------------------------------------------------------------
# Each row joins one pin to a net. A net written as net(INSTANCE/PIN) is the net that
# holds that pin in the signed-off lane, and any other name is a new net. Pins of the
# spares that no row names stay on their cluster's tie cell.
#
# In the base lane one AND2 (_16012_) gives product_valid and not reset both to the 36
# drive code registers' load logic and to drive_valid's D. Its product_valid input moves
# to the term with the fault flag, and drive_valid takes the old term from a spare, so
# two pins move in place of 36.
#
# instance           cluster  function                  pin  net
spare_3_and_or_0     3        fault_delay[0] input      A1   net(_26365_/Y)
spare_3_and_or_0     3        fault_delay[0] input      A2   net(_15979_/Y)
spare_3_and_or_0     3        fault_delay[0] input      Y    eco_fault_next_0
spare_3_flop_0       3        fault_delay[0]            D    eco_fault_next_0
spare_3_flop_0       3        fault_delay[0]            QN   eco_fault_n_0
spare_3_inverter_0   3        fault_delay[1] input      A    eco_fault_n_0
spare_3_inverter_0   3        fault_delay[1] input      Y    eco_fault_next_1
spare_3_flop_1       3        fault_delay[1]            D    eco_fault_next_1
spare_3_flop_1       3        fault_delay[1]            QN   eco_fault_n_1
spare_3_inverter_1   3        fault_delay[2] input      A    eco_fault_n_1
spare_3_inverter_1   3        fault_delay[2] input      Y    eco_fault_next_2
spare_6_flop_0       6        fault_delay[2]            D    eco_fault_next_2
spare_6_flop_0       6        fault_delay[2]            QN   eco_fault_n_2
spare_6_inverter_0   6        fault_delay[3] input      A    eco_fault_n_2
spare_6_inverter_0   6        fault_delay[3] input      Y    eco_fault_next_3
spare_6_flop_1       6        fault_delay[3]            D    eco_fault_next_3
spare_6_flop_1       6        fault_delay[3]            QN   eco_fault_n_3
spare_6_inverter_1   6        fault_delay[4] input      A    eco_fault_n_3
spare_6_inverter_1   6        fault_delay[4] input      Y    eco_fault_next_4
spare_7_flop_0       7        fault_delay[4]            D    eco_fault_next_4
spare_7_flop_0       7        fault_delay[4]            QN   eco_fault_n_4
spare_7_inverter_0   7        fault_delay[5] input      A    eco_fault_n_4
spare_7_inverter_0   7        fault_delay[5] input      Y    eco_fault_next_5
spare_7_flop_1       7        fault_delay[5]            D    eco_fault_next_5
spare_7_flop_1       7        fault_delay[5]            QN   eco_fault_n_5
spare_7_inverter_1   7        fault_delay[6] input      A    eco_fault_n_5
spare_7_inverter_1   7        fault_delay[6] input      Y    eco_fault_next_6
spare_9_flop_0       9        fault_delay[6]            D    eco_fault_next_6
spare_9_flop_0       9        fault_delay[6]            QN   eco_fault_n_6
spare_9_inverter_0   9        fault_delay[7] input      A    eco_fault_n_6
spare_9_inverter_0   9        fault_delay[7] input      Y    eco_fault_next_7
spare_9_flop_1       9        fault_delay[7]            D    eco_fault_next_7
spare_9_flop_1       9        fault_delay[7]            QN   eco_fault_n_7
spare_9_and_or_0     9        drive load term           A1   net(_16012_/A)
spare_9_and_or_0     9        drive load term           A2   eco_fault_n_7
spare_9_and_or_0     9        drive load term           Y    eco_drive_load
_16012_              -        drive load term           A    eco_drive_load
spare_9_and_or_1     9        drive_valid input         A1   net(_16012_/A)
spare_9_and_or_1     9        drive_valid input         A2   net(_16012_/B)
spare_9_and_or_1     9        drive_valid input         Y    eco_drive_valid_next
u_gain.drive_valid$_DFF_P_  -  drive_valid              D    eco_drive_valid_next
