# Scan enable and test mode sit under case analysis in both modes, so the layout tool buffers their nets only when
# asked, and no later repair sees their slew. They are held with a margin that routing leaves room for.
repair_design -case_ports -slew_margin 20
