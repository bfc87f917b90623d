# ============================================================================
# scheduler_eco2.logic : the ECO's logic written over the spare base's nets
# ============================================================================
#
# Read by scripts/eco_spare.py (--logic) in place of copied cones. Each
# statement names nets of the routed spare base (signoff/scheduler_spare.toml)
# or names given above it. The script maps the expressions onto spare cells,
# and its checks compare the patched netlist with the synthesized netlist of
# the patched RTL (eco/scheduler_eco2.patch) at every register input.
#
# Terms of the patched RTL (control_registers, UNCORRECTABLE_QUEUE):
#   E   queue_event, an uncorrectable error in any bank this cycle
#   S   queue_event_several, errors in two banks or more this cycle
#   C   queue_clear, a write of the register
#   R   queue_read, a read of the register
#   V, M, VU, MU   queue_valid, queue_more, queue_valid_unread, queue_more_unread
#   VK = V & (!C | VU)     VALID that the cycle keeps
#   MK = M & (!C | MU)     MORE that the cycle keeps
#
# Next states of the patched RTL, written out (reset first):
#   V'  = E | VK
#   M'  = E ? (VK | MK | S) : MK
#   VU' = E & !VK | VU & !R
#   MU' = E ? (VK | S | MU & !R & MK) : MU & !R
# INPUT and OUTPUT load on E & !VK and clear on C & !VK, as VALID does.
#
# Nets of the base that carry these terms, found by simulation of the base's
# routed netlist and read from its cells:
#   _024885_   E, and _024884_ its inverse (cells _070024_ and _070023_)
#   _046338_   C (cell _091192_, AND2 of the write strobe and the decode)
#   _007552_, _007551_   QN of queue_valid and queue_more
#   net125513  the block's reset, buffered
#   net122763  access_start, _042283_ the register's decode, _007544_ QN of
#              access_write
#   _024883_, _024882_, _024899_   bank flags combined, (a | b) & c = !S;
#              their OA211 _091229_ gives !S & B into queue_more's cone
#
# The base's cones and how each moved pin serves (old next states):
#   queue_valid, INPUT, OUTPUT read C through _091218_/B (!V | C) and
#   _091234_/C. With C' = C & !(V & VU) there, the old cones give the new
#   next states, since VK = V & !C'.
#   queue_more's cone is !RST & !((!E | X) & (!M | E | C)), X = !S & B and
#   B = _091229_/B. With B = !(VK | MK), the pin for !M given !MK and the
#   pin for C given !MK too (an OR of the same net twice), it gives
#   E ? (VK | MK | S) : MK, the new next state.

state VU = u_control_registers.queue_valid_unread$_SDFFE_PP0P_
state MU = u_control_registers.queue_more_unread$_SDFFE_PP0P_

let E   = _024885_
let NE  = _024884_
let C   = _046338_
let V   = !_007552_
let M   = !_007551_
let RST = net125513
let S   = !((_024883_ | _024882_) & _024899_)
let R   = net122763 & _042283_ & _007544_

let CK  = C & !(V & VU)
let VK  = V & !CK
let MK  = M & !(C & !MU)

# VALID, INPUT and OUTPUT: the write's clear where VALID is unread is no clear
move _091218_ B = CK
move _091234_ C = CK

# MORE
move _091229_ B = !(VK | MK)
move _091230_ B1 = !MK
move _091230_ B3 = !MK

# The added registers
register u_control_registers.queue_valid_unread$_SDFFE_PP0P_ D = !RST & (E & !VK | VU & !R)
register u_control_registers.queue_more_unread$_SDFFE_PP0P_ D = !RST & (E & (VK | S) | MU & !R & (MK | NE))
