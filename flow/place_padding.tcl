# Global placement padding

# Space the triangle setup's vertex queue
# Its registers stand between the triangle buffers, in front of their pins.
# At 1.6 GHz the global route left one M2 and one M6 edge there a track
# over (capacity 11, usage 12), with the queue's data and scan nets on it,
# and neither more congestion iterations, a smaller M2 reserve nor a tighter
# routing target of the placer cleared it (runs 30 and 31). One free site on
# each side of each queue register lowers the pin density there.
set queue_registers [get_cells u_triangle_setup.queue_vertex*]
if {![llength $queue_registers]} {
  error "place_padding: no vertex queue registers found"
}
set_placement_padding -instances $queue_registers -left 1 -right 1
puts "place_padding: [llength $queue_registers] vertex queue registers padded by one site on each side"
