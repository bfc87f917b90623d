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

let E    = _024885_
let NE   = _024884_
let C    = _046338_
let NV   = _007552_
let NM   = _007551_
let RST  = net125513
let NRST = net125541
let NVK  = _046364_

# The fix is written gate by gate on the set's types so that it stands in
# the module beside the register (3_0) with one gate in the next (2_0), each
# base net takes few new loads, and the nets that leave a module are driven
# by x2 cells. Two gates lean on exclusive inputs, each shown below.

# CK = C & !(V & VU), the clear that VALID takes. With it on _091218_/B the
# base's _046364_ becomes !VK, VALID that the cycle keeps.
gate NVV  = OR2x2(A: NV, B: !VU)
gate CK   = AND2x2(A: C, B: NVV)
# !MK = !(M & (!C | MU)), MORE that the cycle keeps
gate NMK  = AO21x1(A1: C, A2: !MU, B: NM)
gate MK   = INVx2(A: NMK)
gate NMK2 = INVx2(A: MK)
# The read of the register, R = access_start & decode & !access_write. The
# register's write C is access_start's request term & access_write & decode,
# and access_start is that term & !RST (net125541 is the reset flop's output
# inverted, net125513 the same flop's output buffered), so R = access_start &
# decode & !C, and R and RST are never 1 together: R | RST is their XOR.
gate NAB  = NAND2x1(A: net122763, B: _042283_)
gate R    = NOR2x1(A: NAB, B: C)
gate RR   = XOR2x2(A: R, B: RST)
gate VKR  = NAND2x1(A: NVK, B: NRST)
gate QR   = NOR2x1(A: !MU, B: RR)
# _091229_/B = !(VK | RST | MK & MU & !R & !RST) makes the base's _046375_ the
# register's X = !S & that, which is 0 under reset: so !X & !RST is the XNOR
# of X and RST.
gate BU   = AOI21x1(A1: MK, A2: QR, B: VKR)
gate XUR  = XNOR2x2(A: _046375_, B: RST)
# MORE's cone takes X & !MK on the pins that read _046375_
gate XM   = AND2x2(A: _046375_, B: NMK2)

# VU' = !RST & (E & !VK | VU & !R), from the event's inverse
gate NQVR = AO22x1(A1: !VU, A2: !VU, B1: RR, B2: RR)
gate DVU  = OAI21x1(A1: NE, A2: VKR, B: NQVR)
# MU' = !RST & (E ? S | VK | MK & MU & !R : MU & !R)
gate DMU  = AO22x1(A1: E, A2: XUR, B1: NE, B2: QR)

# VALID, INPUT and OUTPUT: the write's clear where VALID is unread is no clear
move _091218_ B = CK
move _091234_ C = CK

# MORE: the base's cone gives E ? (VK | MK | S) : MK with these pins
move _091229_ B = BU
move _091230_ A2 = XM
move _091230_ A3 = XM
move _091230_ B1 = NMK
move _091230_ B3 = NMK

# The added registers
register u_control_registers.queue_valid_unread$_SDFFE_PP0P_ D = DVU
register u_control_registers.queue_more_unread$_SDFFE_PP0P_ D = DMU

# Where each stands
place VU   = spare_3_0_SDFHx1_0
place MU   = spare_3_0_SDFHx1_1
place NVV  = spare_3_0_OR2x2_0
place CK   = spare_3_0_AND2x2_0
place NMK  = spare_3_0_AO21x1_0
place MK   = spare_3_0_INVx2_0
place NMK2 = spare_3_0_INVx2_1
place NAB  = spare_3_0_NAND2x1_0
place VKR  = spare_3_0_NAND2x1_1
place R    = spare_3_0_NOR2x1_0
place QR   = spare_3_0_NOR2x1_1
place RR   = spare_3_0_XOR2x2_0
place XUR  = spare_3_0_XNOR2x2_0
place BU   = spare_3_0_AOI21x1_0
place NQVR = spare_3_0_AO22x1_1
place DMU  = spare_3_0_AO22x1_0
place DVU  = spare_3_0_OAI21x1_0
place XM   = spare_2_0_AND2x2_0
