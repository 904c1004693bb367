# Release 1.2 metal edit

# Decode address 0x07 without its low bit
use_spare spare_nand2_21 {A _14072_ B _14158_} {Y rev_select_high_n}

# Widen the in-map term. The inverted term feeds the read strobe, the error
# term and the MIN_CONF read strobe of release 1.1.
use_spare spare_oai21_23 {A1 rev_select_high_n A2 net216 B _33161_} {Y rev_readable}
use_spare spare_inv_25 {A rev_readable} {Y rev_unreadable}
rewire _54267_/C rev_unreadable
rewire _54529_/B2 rev_unreadable
rewire eco_cell_14/C rev_unreadable

# Set read data bit 4
use_spare spare_oai21_21 {A1 rev_select_high_n A2 net216 B _33245_} {Y rev_read_data_4}
rewire _54352_/A1 rev_read_data_4

# Set read data bit 1
use_spare spare_oai21_29 {A1 rev_select_high_n A2 net216 B _33206_} {Y rev_read_data_1}
rewire _54313_/A1 rev_read_data_1
