# slice plan in die coordinates (um), shared by the crossbar and the top
export DIE_WIDTH = 290.304
export DIE_HEIGHT = 336.15

# sensor keep-out: its centre as fractions of the die from the south-west corner, and its size
export KEEPOUT_CENTRE = 0.35 0.50
export KEEPOUT_SIZE = 20 20

# banks: origin and orientation of each copy; the east column sits where the mirrored
# bank's m5 pins land on the top's tracks
export BANK_SIZE = 139.428 113.67
export BANK_PLACES = u_bank0 0 222.48 R0 u_bank1 150.756 222.48 MY u_bank2 0 0 MX u_bank3 150.756 0 R180

# the bank's command and result pins on its crossbar edge, in its own x, until its pins are placed
export BANK_COMMAND_PINS = 101.2 116.5
export BANK_RESULT_PINS = 118.6 137.4

# crossbar outline and origin; x on a 0.576 and y on a 0.192 grid, so that its pins sit on the top's tracks
export XBAR_WIDTH = 250.992
export XBAR_HEIGHT = 96.39
export XBAR_ORIGIN = 19.584 119.808
export XBAR_CORE_MARGIN = 1.08

# largest plain channel between partitions
export CHANNEL_LIMIT = 12
