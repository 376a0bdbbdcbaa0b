delete n:*u_fault.u_context_store.* n:*u_fault.u_event_queue.u_evq.* %u n:*u_fault.u_event_queue.u_opb0.* %u n:*u_fault.u_event_queue.u_opb1.* %u t:* %i
connect -set u_fault.u_context_store.rdata share_context_rdata
connect -set u_fault.u_context_store.bist_fail share_context_bist
connect -set u_fault.u_event_queue.u_evq.rdata share_event_rdata
connect -set u_fault.u_event_queue.u_opb0.rdata share_operand0_rdata
connect -set u_fault.u_event_queue.u_opb1.rdata share_operand1_rdata
connect -set u_fault.u_event_queue.u_evq.bist_fail share_event_bist
connect -set u_fault.u_event_queue.u_opb0.bist_fail share_operand0_bist
connect -set u_fault.u_event_queue.u_opb1.bist_fail share_operand1_bist
opt_clean
