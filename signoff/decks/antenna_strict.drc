# The kit's antenna deck, read from the PDK and made stricter in memory. The kit relaxes the limit for a whole net as
# soon as any diffusion, a driver's too, joins it in the finished layout. Here a metal or via counts only until a
# diode of more than 0.16 um2 reaches the gate through that layer or a lower one, and every net is held to the limits
# without a diode (Ant.b, Ant.d). A top wire that meets a tile's gate before its diode does is then found.

# KIT DECK
raise "PDK_ROOT is not set" unless ENV["PDK_ROOT"]
kit_deck = File.join(ENV["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
raise "no antenna deck at #{kit_deck}" unless File.readable?(kit_deck)
raise "no layout given (-rd input=FILE)" unless $input && File.readable?($input.to_s)
raise "no report given (-rd report=FILE)" unless $report
$topcell ||= $top_cell
text = File.read(kit_deck)

# STRICT FORM
# Each edit must apply exactly once, so that a changed kit deck stops the run instead of passing unchanged.
edits = [
  ["area(d) > 0.16 ? 1 : 0", "0"],
  ["{ var =>", "{ 'd' => diode, var =>"],
  ["area(\#{var})", "area(d) > 0.16 ? 0 : area(\#{var})"]
]
edits.each do |kit, strict|
  found = text.scan(kit).size
  raise "the kit's antenna deck holds '#{kit}' #{found} times, not once" unless found == 1
  text = text.sub(kit) { strict }
end

instance_eval(text, kit_deck)
